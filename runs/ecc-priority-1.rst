Ecc-priority-1: metal-only change on release 1.4
================================================

Ecc-priority-1 is the development run of release 1.5. It wrote the plan on
release 1.4's final database, timed a trial route of it, set the sign-off
goals from it, ran the metal-only stage and signed the result off in
``func``, ``shift`` and ``capture`` with every own check. It ran in the
development build at 8 flow threads, where releases 1.1 to 1.4 were kept by
their content keys (DEF of 1.4 ``483d4021...``, as in spares-2).

Bench
-----

The release 1.5 bench and model were first run on release 1.4's RTL. All
12 runs fail there (``ecc-priority-1-bench-on-1.4.txt``): every run on
``ID`` (0x524D01ss), and ``+test=ecc`` on the read's clear, on a double
error followed by a corrected word in a later copy, and on a corrected word
and a double error each recorded at the read's own edge. The cases of a
corrected word followed by a double error, two double errors and the core
reset give the same outcome in release 1.4 and pass there, as they must.
On the release 1.5 copy the bench passes 20 of 20, and the planted faults
of all three patch sets are caught, ``error_log_read_second`` (the enable
tests ``uncorrectable`` before the read clears it) by ``+test=ecc``.

Plan and trial route
--------------------

``make ecc-priority-plan`` took 6 minutes. It found every term's net by
simulation and proved each with ABC ``&cec`` (Remap engine specification,
Metal-only change). No net carries a decode of address 0x0000, so the
``ID`` change builds it from two existing address terms. The first plan
used 15 spares and drove the decode's outputs from weak ``NAND2xp5`` and
``NOR2xp33`` over up to 42 um, and one pin came within 20% of its slew
limit. Its trial route (flow variant ``ecc_priority_try``) routed 38 nets
with no violation and no net beyond the plan, and timed +6.85 ps of setup
at SS and +4.89 ps of hold at FF, with no miss in any mode or corner. The
plan kept then adds a ``BUFx2`` after each of the three decode gates that
drive beyond 15 um, so it uses 17 spares in seven modules, moves 49 pins
and routes 41 nets. The goals were set from it before the first whole run:
no cell added, removed, moved or resized, and at most 41 nets routed
again.

The trial also found two faults of the stage, fixed before the run: bus
names are escaped in the database (``u_cmd.data\[8\]``), and the timing
sessions of the ECO script need ``ECO_MODES`` for ``capture``.

The stage
---------

``make ecc-priority`` ran from 13:24 to 13:42: the plan 6 minutes,
connections 1.5 minutes (with the six sessions that find the held nets),
routing 4 minutes, the timing of nine sessions 3 minutes, and the report,
GDS and wire comparison 3 minutes. 4,400 nets near a timing limit and
1,732 clock nets were held. The enable ``eco_log_net_34338`` is one of them
by the slew and load rule, and the plan routes it again. The router took
the 40 nets that have wires in one attempt with no violation, and routed
no net beyond the plan.

::

   eco: 60280 nets held, 40 to route
   [INFO DRT-0199]   Number of violations = 0.
   ecc_priority: 49 pins connected, 17 spares used, 41 nets of the plan and 0 more routed
   held nets 4948 (1732 clock, 3216 critical)
   nets routed differently 41: 41 of the plan, 0 beyond it
   HELD WIRES PASS all 4948 held nets unchanged
   error_log_changes: 0 removed, 0 moved, 0 clock_sink, 0 clock_cell

The DEF is ``c2145538...`` and the netlist ``958d30f4...``.

Changed paths
-------------

Setup slack at SS in ``func`` of the changed endpoints, with sign-off's
parasitics of release 1.4, the plan's estimate and the stage's extraction
after routing:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Release 1.4
     - Plan
     - Routed
   * - ``u_cmd.data[8]``
     - +74.05
     - +52.61
     - +50.38
   * - ``u_cmd.data[9]``
     - +89.66
     - +55.29
     - +52.36
   * - ``u_cmd.data[33]`` (a response bit beside them, unchanged)
     - +47.30
     - +47.21
     - +46.39
   * - ``u_copy.u_control.error_address[14]``
     - +367.07
     - +64.40
     - +58.80
   * - ``u_copy.u_control.error_recorded``
     - +431.30
     - +85.47
     - +72.30

The estimate held to within 3 ps on the ``ID`` bits and 14 ps on the log.
No changed path comes within 30 ps of setup at SS or 15 ps of hold at FF.

Against release 1.4
-------------------

Sign-off (``signoff run -j 8 signoff/rme_ecc_priority.toml --record``) gives
SIGNOFF PASS with 29 checks in 25 minutes, its rows recorded in
``signoff.csv``. ``frozen`` passes 7 of 7 against release 1.4's final
database, base layers included, with no exception, and the goals 8 of 8:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (spares-2)
     - Release 1.5 (ecc-priority-1)
   * - Setup at SS: func, shift, capture
     - +6.84, +54.47, +2,618.35 ps
     - +6.85, +54.71, +2,618.28 ps
   * - Hold at FF: func, shift and capture
     - +4.85, +5.93 ps
     - +4.89, +5.93 ps
   * - Hold at TT, setup at TT in func
     - +12.96, +129.48 ps
     - +12.96, +128.91 ps
   * - Cells added, removed, moved, resized
     - 2,870, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets routed again
     - 1,181
     - 40
   * - Wire length, vias
     - 581,694 um, 666,050
     - 581,996 um, 666,338
   * - IR drop, power at TT
     - 2.323%, 126.667 mW
     - 2.323%, 126.667 mW
   * - Core skew, latency at SS
     - 43.37 ps, 283.61 ps
     - 43.37 ps, 283.61 ps
   * - Bench, coverage (lines, branches), mutants
     - 20 of 20, 99.77%, 99.52%, 29 of 30
     - 20 of 20, 99.77%, 99.52%, 29 of 30
   * - DRC markers of the stock kind
     - 45,449
     - 45,457

Every clock arrival moved by less than 0.01 ps. The clock wires are
unchanged, so that is the coupling to the new wires beside them. ``rtl``
and ``equiv`` pass against the release 1.5 copy and its ECO netlist, and
also passed on the connected database before routing (``-D
database=5_ecc_priority_connected``). ``mutants`` keeps the two survivors of
every release (15 and 102), and no mutant of this draw fell in the new
logic.

Own checks
----------

``make ecc-priority-checks`` (excerpts in ``ecc-priority-1-own-checks.txt``)
passes: scan shift, reset X, clock and floorplan checks, the hold report in
three modes at every corner (2,134 hold buffers, 2.42%, the 17 used spares
counted with the function's 8,997.8 um2), the area report, the spare
inventory, the exceptions report, the held wires, and every planted fault
(capture register, hold count, used spare, clocked spare, undeclared
exception, held clock net, and the six bench faults of the copy). The
inventory leaves 2,853 free spares in 198 complete and 7 incomplete
modules. In the north strip the nearest free ``BUFx2`` is now up to 23.4
um from a cell (13.3 um before), ``AND2x2`` 15.6 um and ``NAND2xp5`` 14.9
um.

.. image:: ecc-priority-1.png
   :width: 600

The picture (``make ecc-priority-picture``) shows the 22 cells whose pins
changed (17 spares and five cells of release 1.4) in yellow and the wires
of their nets in white over release 1.5's block: the decode and response
bits in the north strip, the select run down to the log in the copy region,
and the log enable and its complement with their 37 loads.

Views
-----

``make ecc-priority-views`` (about 17 minutes) wrote release 1.5's views in three
modes and read them back. Every slack equals sign-off's to the hundredth
of a ps::

   views_check: func  SS setup     6.85 ps hold    23.51 ps
   views_check: func  FF setup   171.16 ps hold     4.89 ps
   views_check: capture FF setup  3845.90 ps hold     5.93 ps

Weaknesses
----------

* The bench cannot see the decoder, so it infers the edge at which a read
  takes its value from the read's last response beat (four cycles before
  it). The alignment assertion of the same-edge cases rests on that, and
  only ``+test=config``'s sweep of 7 and 8 cycles confirms it.
* The plan's slack model lumps each changed net's added wire without its
  resistance, and places spares by weighted wire length rather than by
  timing. The routed slacks came out 1 to 14 ps below the plan's.
* The ``ID`` decode takes the reset term from ``net10118``, a buffer net of
  the core reset tree, which gains a load.
* The ECO netlist for ``equiv`` holds the change without its four buffers,
  which exist only in the layout.
* The inventory counts a spare as free while its output drives nothing,
  even when one of its inputs has been moved to a net of the function.
  Release 1.5 leaves no such spare.

``signoff run -j 4 signoff/rme_ecc_priority.toml --release`` in the
development build gives SIGNOFF PASS with 30 checks in 44 minutes, its
record check passing 17 of 17 against the rows recorded above.

Not run
-------

The release run and ``make signoff`` over all five releases were not run,
so the scheduling with a job slot for each configuration is untried, and
``--release`` has not run on a release build of 1.5.

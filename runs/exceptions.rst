exceptions: what each timing exception covers in releases 1.3 to 1.5
=====================================================================

Release 1.3 is signed off in three modes, ``func``, ``shift`` and
``capture``, and every timing exception in their constraints carries a
written reason. ``scripts/exceptions_report.tcl`` lists, for each exception,
the endpoints that it covers, sorts them into the classes that its reason
names, and fails when an endpoint falls into no declared class. We ran it on
release 1.3's final database with the SS parasitics that its sign-off
extracted, and again inside ``make spares-checks`` on release 1.4's
database (run spares-1, ``build/signoff/rme_spares/parasitics/SS.spef``),
where the report is line for line the same apart from its first line: the
spares add no endpoint to any exception. Inside ``make ecc-priority-checks``
on release 1.5's database (run ecc-priority-1) it is again the same apart
from its first line: the metal-only change moves no endpoint into or out
of an exception, and no class changes. It covers 15 exception statements
over the three modes, and every covered endpoint lies in a declared class::

   Mode capture (constraints/capture.sdc), 4372 endpoints under an exception
     capture.sdc:95     hold    1035 endpoints (1035)  set_false_path -hold -to $outside
                                 996   synchronizer stages, loaded by no pattern and unloaded through no chain
                                  39   reset synchronizer stages, loaded by no pattern and unloaded through no chain

   Endpoints counted over every exception, loop pass and mode: 22745
   EXCEPTIONS REPORT PASS

How the report works
--------------------

The script runs one openroad session per mode at SS, two sessions at a time
with two threads each. Each session reads its mode's SDC the way sign-off
does and records every path exception together with its statement and the
objects that it names. The endpoints of an exception are those that
``find_timing_paths`` reports for the exception's own ``-from``, ``-to`` and
``-through``. False paths are held back until every exception has been
counted, because a cut path can no longer be reported. They are applied at
the end, and each one must then leave no path of its kind. For every
endpoint, ``get_fanin`` gives the startpoints inside the exception's
``-from``, or every startpoint when the exception has no ``-from``. The
endpoint then goes into the first class, among those declared for the
statement, whose name pattern fits the endpoint and all of those startpoints.

The run fails on any of the following:

* an endpoint in no declared class
* an exception without a declaration, or a declaration that matches no
  statement
* a false path that leaves paths of its kind
* a clock group, or an exception option that the script does not count
* a mode's SDC that is missing or unreadable, stops with a Tcl error, or
  draws a warning or error from the tool while it is read
* a session that stops, does not finish, or runs longer than
  ``CHECK_TIMEOUT_MINUTES`` (60 by default)

The command was ``make exceptions-report``, which sets the database and
parasitics and runs::

   CHECK_DB=build/flow/results/asap7/rme/capture/6_final.odb \
   CHECK_SPEF=build/signoff/rme_capture/parasitics/SS.spef CHECK_WORK=build/checks/exceptions \
     openroad -no_splash -no_init -threads 1 -exit scripts/exceptions_report.tcl

It took 3 minutes 18 seconds. Shift ran for most of that time, and func and
then capture ran beside it.

Functional mode
---------------

Each crossing statement runs once per head, so its figure is the sum of four
equal passes.

.. list-table::
   :header-rows: 1

   * - Statement
     - Endpoints
     - Classes
   * - ``set_max_delay`` and ``set_false_path -hold``, ``clk_core`` to
       ``clk_hN`` (crossings constraints, lines 11 and 12)
     - 904 each (4 x 226)
     - 436 lookup and time registers and lease-table read pins behind
       EXTENT_SHIFT, GUARD and the head window; 196 fence indexes; 192 Gray
       time code synchronizer first stages; 40 Gray pointer synchronizer
       first stages (notice queue write, acknowledgment FIFO read); 32 level
       synchronizer first stages (fence request, head confirmation); 8 core
       reset synchronizer flops in the heads
   * - ``set_max_delay`` and ``set_false_path -hold``, ``clk_hN`` to
       ``clk_core`` (lines 16 and 17)
     - 172 each (4 x 43)
     - 96 acknowledgment FIFO words; 40 Gray pointer synchronizer first
       stages (notice queue release, acknowledgment FIFO write); 28 fence
       acknowledgment synchronizer first stages; 8 head reset synchronizer
       flops in the core
   * - ``set_max_delay -from $resets`` (line 27)
     - 40
     - 10 core and 16 head reset synchronizer flops (``RESETN``), each from
       its own reset pin; 14 inputs of the test-mode reset bypass gates,
       where ``test_mode = 0`` stops the pin's path
   * - ``set_false_path -hold -from $resets`` (line 28)
     - 26
     - the 26 reset synchronizer flops

The 14 bypass gate inputs count only for line 27. OpenSTA ends a path at a
pin that a constant blocks only for a path-delay exception without ``-to``,
so those pins have no hold check for line 28 to remove.

Shift mode
----------

.. list-table::
   :header-rows: 1

   * - Statement
     - Endpoints
     - Classes
   * - ``set_max_delay`` and ``set_false_path -hold``, core registers to
       head registers (shift constraints, lines 93 and 94)
     - 864 each (4 x 216)
     - 404 lookup and time registers behind EXTENT_SHIFT, GUARD and the head
       window; 196 fence indexes; 192 Gray time code first stages; 40 Gray
       pointer first stages; 32 level synchronizer first stages
   * - ``set_max_delay`` and ``set_false_path -hold``, head registers to
       core registers (lines 97 and 98)
     - 164 each (4 x 41)
     - 96 acknowledgment FIFO words; 40 Gray pointer first stages; 28 fence
       acknowledgment first stages
   * - ``set_max_delay`` and ``set_false_path -hold -from $resets``
       (lines 108 and 109)
     - 4,359 each
     - 2,135 core registers and 1,872 head registers, reset through the
       bypass; 28 core registers that follow a head's reset (``head_up_r``,
       ``tag_wait``); 51 clock-gate enables; 4 lease-table read enables; 26
       reset synchronizer flops; 19 valid and ready outputs; 224 lookup
       response data bits

The shift register lists leave the memories out, so the 32 lease-table read
pins that the functional crossings cover are timed in shift between the
domain clocks. The reset statements reach every register with a synchronous
reset, because ``test_mode`` hands each domain to its pin.

Capture mode
------------

Capture has three path exceptions. The ``scan_en`` window (1.0 to 4.0 ns
after the core's mean clock arrival) is set by input delays and is not an
exception. The report reads those delays only to learn which clock launches
each port.

.. list-table::
   :header-rows: 1

   * - Statement
     - Endpoints
     - Classes
   * - ``set_max_delay -from $resets`` (capture constraints, line 76)
     - 4,359
     - the same endpoints and classes as shift's line 108
   * - ``set_false_path -hold -from $resets`` (line 77)
     - 4,359
     - the same endpoints and classes as shift's line 109
   * - ``set_false_path -hold -to $outside`` (line 95)
     - 1,035
     - 996 synchronizer stages (the ``D`` pins of ``stage0``, ``stage1`` and
       ``third.stage2`` over 332 synchronized bits); 39 reset synchronizer
       stages (26 ``RESETN`` pins and the 13 ``D`` pins of ``stage1``)

The 1,035 endpoints belong to exactly the 1,022 registers without a scan
input that the specification names (Remap engine specification, Scan
capture). Each reset synchronizer contributes its two ``RESETN`` pins and
the ``D`` pin of its second stage. The first stage's ``D`` is tied high and
has no path. Both capture classes accept any startpoint, because the
exception has no ``-from``. What holds an endpoint to its class is its name,
which must be a synchronizer stage or a reset synchronizer stage, so a
register taken into the list by mistake would fall outside every class. The
setup of these registers stays timed, because line 95 is hold-only.

The two hold false paths overlap. The synchronizer stages have a
synchronous reset, which the bypassed reset pins reach, and the reset
synchronizers' ``RESETN`` pins are driven by the reset pins themselves.
Only the 13 ``stage1`` ``D`` pins are new, so capture has 4,359 + 13 = 4,372
distinct endpoints under an exception.

Against route-3
---------------

The previous report ran on route-3's database in ``func`` and ``shift``
only.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3
     - release 1.3
   * - ``func``, every statement
     - 904, 904, 172, 172, 40, 26
     - the same
   * - ``shift``, crossing statements
     - 864, 864, 164, 164
     - the same
   * - ``shift``, reset statements
     - 4,310 each
     - 4,359 each (core registers 2,085 to 2,135, clock-gate enables 52 to
       51)
   * - ``capture``, every statement
     - not run
     - 4,359, 4,359, 1,035
   * - Distinct endpoints, ``func`` / ``shift`` / ``capture``
     - 1,100 / 4,810 / -
     - 1,100 / 4,859 / 4,372
   * - Endpoints over every statement, pass and mode
     - 12,894
     - 22,745

Of the 49 extra endpoints of shift's reset statements, 50 are the error-log
registers that release 1.2 added to the copy control (core registers 2,085
to 2,135), and one clock-gate enable fewer is reached. We did not trace the
enable. The classes are unchanged.

Check on a bad input
--------------------

We appended one undeclared exception to a copy of the capture constraints,
a hold false path on head 0's crossings into the core (a plausible wrong fix
for the capture race), and passed the copy in through ``CHECK_SDC_CAPTURE``.
The copy keeps the file name ``capture.sdc`` so that its other statements
still match their declarations. The target
``exceptions-report-fault`` does this and passes only if the report fails on
that statement and on nothing else::

   fault undeclared_exception: caught
   miss: capture capture.sdc:96: no classes are declared for this exception
   miss: capture capture.sdc:96 (min): 128 endpoints outside the declared classes, see .../capture.tsv
   miss: capture capture.sdc:96 (min): pin u_head0.u_rst_sync_head_in_core.rst_sync_stage0$_DFF_PN0_/RESETN, reached from rst_h0_n, is in no declared class

A second run fed in three constraint files that cannot be read: ``func``
with its ``source`` of the crossings constraints misspelt, ``shift`` with a
file that does not exist, and ``capture`` with an extra ``set_load`` on a
port that the netlist does not have. Each mode failed, and capture, which
was timed in full, still failed on the warning::

   miss: shift: its constraints cannot be read at .../shift.sdc
   miss: session func stopped, see .../func.log
   miss: func: its constraints cannot be read: couldn't read file "constraints/crossing.sdc": no such file or directory
   miss: capture: reading its constraints gave [WARNING STA-0366] port 'h0_rsp_dat' not found.
   EXCEPTIONS REPORT FAIL

With ``CHECK_TIMEOUT_MINUTES=0.1`` every session was stopped 6 seconds
after it started, and the report failed with ``session func ran past 0.1 minutes and
was stopped`` and the same for the other two modes.

Notes and what was not checked
------------------------------

* Only SS was run. The exceptions do not depend on the corner.
* The classes rest on instance names. The startpoints come from the
  structural fan-in through enabled arcs, so a startpoint may be listed that
  no timed path uses, which can only make the check stricter.
* In shift, ``scan_en`` is freed as in the clock report. With it held at 1,
  OpenSTA passes no clock through the clock gates, and the 49 endpoints per
  head behind the gated GUARD registers would drop out of the core-to-head
  count. Capture leaves ``scan_en`` free in its own constraints.
* The comment above the core-to-head statements in the crossings
  constraints does not name the Gray pointers of the notice-queue write and
  the acknowledgment-FIFO read (40 endpoints), although the statements cover
  them and the sign-off configuration lists them as synchronizer crossings.
* In ``func`` the hold of the 32 lease-table macro read pins (``raddr_in``,
  ``ren_in``) is cut. That rests on EXTENT_SHIFT changing only while no
  lease is valid.
* No constraints use multicycle paths or clock groups. The script fails on
  a clock group rather than count it.

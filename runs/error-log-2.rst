Error-log-2: release 1.2 ECO, second method
============================================

The release 1.2 ECO (Remap engine specification, Release 1.2 ECO) with the
read of ``ECC_ERROR_ADDRESS`` taken as an override of the decoder's next
state, a patch proven against the patched synthesis, placement on free
sites, sizing before routing and every later change routed from a global
route of the unwired nets. It ran with ``make error-log`` at 8 threads in
the development checkout, on route-8's final database (1.1's ECO stage was
run again three times on the way, since ``flow/eco.tcl`` changed, and gave
the same DEF each time, md5 e930f68e). ``signoff run
signoff/rme_error_log.toml --record`` then ran whole on the ECO's database.

What ran, in order
------------------

Trials on 1.1's database (flow variants ``error_log_try*`` and
``error_log_plan``, the insertion step alone, then the repair) decided the
method before the runs below:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - a
     - Free-site placement of error-log-1's 604 cells
     - 834 held nets over new cells or within half a micron of a moved D
       pin, against 1,196
   * - b
     - The new patch (290 cells); plan only
     - 704 held nets, 647 of them from the half-micron margin round the 40
       decoder registers; with only the D pin's own box, 84
   * - c
     - Insertion, sizing on global-route parasitics, routing, repair
     - routed clean, 536 nets; sign-off's size, structure, equiv,
       crossings, frozen (7 of 7) and rtl (7 of 7) pass on the inserted
       database, goals pass (318 cells, 535 nets); but the sizing read
       +76.7 ps where the routed database read -165.7 ps (the select took
       the core reset four buffers deep, through two weak AND5 cells), and
       the repair ended at -4.8 ps
   * - d
     - Reset from the shallowest nearby net, placement-plus-SPEF estimates
     - select +237.5 ps routed, but -73 ps on 1.1's ``u_seq`` registers: the
       copied reset term loaded the reset synchronizer's output and the
       ``rst_core_n`` and ``test_mode`` buffers, and a drive buffer's
       stale guides stopped the router (DRT-0218)

Runs of ``make error-log`` (run error-log-2):

.. list-table::
   :header-rows: 1

   * - Pass
     - Change
     - Result
   * - 1
     - The recording cones read ``core_reset_n`` (joins proposed by
       simulation, proven by the patch's proof); pin-box guides for every
       net whose global-route guides missed a pin
     - detailed router crashed (``vector<bool>::_M_fill_insert``) with
       pin-box guides on 45 nets
   * - 2
     - Pin-box guides only for a net that stops the router with DRT-0218;
       scan enables on a buffer of their own
     - repair did not settle: the new buffer, then a scan-enable buffer of
       1.1, near their slew limits for four rounds (limits judged at every
       corner)
   * - 3
     - Scan enables on the nearest leaves of 1.1's scan-enable tree;
       limits away from SS repaired only when missed
     - final database in 27.8 minutes; every sign-off check passes except
       frozen placement: one scan-enable buffer of 1.1 (``place12525``)
       grew from BUFx5 to BUFx24 and moved 26 um
   * - 4
     - A driver of 1.1 that would grow out of its sites gets a buffer for
       its loads instead
     - final database in 32.5 minutes (1.1's ECO stage run again
       included); every sign-off check passes, the only failures being the
       pending rows that the run made obsolete

Pass 4 is the run of record. Its sign-off (``--record``, 22.9 minutes at
``-j 8``) wrote the ``rme_error_log`` rows of ``runs/signoff.csv``; with the
pending rows removed, a second whole run (``--out
build/signoff/rme_error_log_confirm``) gave the verdict below.

The patch
---------

``scripts/error_log_cones.py``: 50 registers added, 40 with a new next
state (``u_cmd.data`` 3 to 37, 46, 47, ``has_data``, ``status`` 0 and 1);
``u_cmd.status[2]`` differs between the two syntheses only where several
one-hot state bits are set and keeps 1.1's logic. Select: ``u_cmd.state[18]``,
``opcode`` = 0x02, ``register_address`` = 0x0021 and ``core_reset_n``. Nine
nets of the recording cones were proposed as joins to ``core_reset_n`` (four)
or its complement (five, one patch inverter); the proof kept them. Proof of
12,196 next states and 857 output ports against the patched synthesis: ABC
``&cec``, equivalent in 37.5 s.

.. list-table::
   :header-rows: 1

   * - Cells added, by kind
     - Count
   * - New registers
     - 50
   * - Recording logic
     - 146
   * - Inverter for the complement of ``core_reset_n``
     - 1
   * - Select (decode and five copies of the last AND)
     - 12
   * - Multiplexers (37 NAND2 and OA21 pairs, OR2, two AND2) and the
       inverted select
     - 78
   * - Buffers of the sizing before routing
     - 28
   * - Drive buffer of the timing repair (for ``place12525``'s 69 loads)
     - 1
   * - Total (sign-off's ``cells_added``)
     - 316

Boundary: 122 distinct nets of 1.1 (40 old D nets, 56 register outputs of
the recording logic, 25 of the select, ``core_reset_n``).

Plan and nets routed again
--------------------------

The stage's plan on 1.1's database, before sizing and routing
(``error_log_plan.txt``): 287 cells and 287 new nets, 177 nets of 1.1 whose
pins change (boundary nets, the D nets, 37 clock leaves, the scan link and
scan-enable leaves), 45 other held nets over new cells or moved D pins.
Sign-off counts 540 nets routed again, new nets included; the insertion's
own list (``error_log_insertion.txt``) names 226 nets of 1.1 whose wires it
removed, and the repair routed two more. Goals: 316 cells added
(at most 450), 0 removed, 0 moved (at most 10), 14 resized, 540 nets (at
most 900).

Timing
------

The sizing before routing read -24.2 ps at SS in the functional mode on
placement estimates for new nets and 1.1's extracted parasitics for the
rest, and +6.1 ps after it (1.1's own worst path, ``u_cmd.head`` to
``u_owner.bank_wdata``). Routed and extracted, the timing repair read
-14.7 ps before its 15 SLVT swaps and +6.11 ps after; its three rounds added
one drive buffer and no delay cell.

Slack by path class (``make error-log-paths``, ps). Placed: the inserted
database before the repair with parasitics estimated from the placement
for every net; routed: the final database with sign-off's extracted
parasitics.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Placed setup, func SS
     - Routed setup, func SS
     - Placed hold, FF
     - Routed hold, func FF
     - Routed hold, shift FF
   * - Recording (into the new registers)
     - 50
     - 243.7
     - 191.3
     - 62.4
     - 71.7
     - 71.7
   * - Log to decoder
     - 37
     - 697.3
     - 667.5
     - 61.5
     - 65.2
     - 65.2
   * - Select to the 40 decoder registers
     - 40
     - 385.7
     - 328.1
     - 110.1
     - 104.2
     - 104.2
   * - 1.1's paths through the multiplexers
     - 40
     - -15.6
     - 58.7
     - 45.5
     - 45.8
     - 45.8
   * - Scan links
     - 51
     - 854.1
     - 891.5
     - 14.9
     - 19.6
     - 19.6
   * - 1.1 registers on the 37 touched leaves
     - 676
     - 20.9
     - 49.3
     - 2.2
     - 7.6
     - 7.6

Placement estimates for 1.1's nets read up to 74 ps worse than routed on
1.1's paths, which is why the stage sizes on 1.1's extracted parasitics.
Routed at TT (func): 486.1, 816.8, 579.1, 400.5, 967.9 and 142.2 ps of setup,
102.8, 95.8, 146.7, 66.1, 33.2 and 16.3 ps of hold.

Sign-off (run of record, pass 4)
--------------------------------

The second whole run: SIGNOFF PASS, 30 checks passed, antenna, rebuilt,
levels and faults not applicable (``runs/error-log-2-signoff.txt``; own
checks and views in ``runs/error-log-2-own-checks.txt``)::

   setup  +6.11 ps func SS, +49.4 ps shift SS; +129.0 func TT, +173.8 func FF
   hold   +4.91 ps func FF, +5.58 ps shift FF, +12.5 ps TT, +25.7 ps SS
   frozen ports, pins, pin_order, outline, placement pass; clock_tree:
          50 changes, all allowed by frozen.except
   rtl 7 of 7, equiv 6 of 6, gatesim 24 of 24, bench 20 of 20,
   coverage 99.77/99.52%, mutants 29/30 and 19/20
   ir 2.32%, power 126.7 mW, drc 0, lvs and routing pass, 0 router violations
   58,076 cells, 8,996.7 um2 of cells, 58.8% utilization, 579 mm of wire

Wall time and threads: ``make error-log`` 32.5 minutes at 8 threads (of
which 1.1's ECO stage, run again, about 7), sign-off 22.9 minutes at
``-j 8``.

Own checks (``make own-checks`` with the ECO's database, sign-off folder and
netlist, as ``make error-log-checks`` runs them): scan shift passes on all
eight chains (chain 1 has 2,034 registers, not inverted), reset X check
passes, clock report passes (``clk_core`` 272 to 324 ps at SS, skew 52 ps),
area report passes (58.1%, 6.6% SLVT, hold buffers 2.42%), hold report
passes in every mode and corner, floorplan check passes. The copy's bench
faults (the other half of ``make error-log-checks``) were not run again on
this database; they ran this session on the same patches with ``make
error-log-faults`` (BENCH FAULTS PASS, five faults caught) and do not read
the layout. ``make error-log-views`` wrote release 1.2's views and read them
back with sign-off's slacks in every mode and corner.

Not run: the release run of 1.2 (one ``make signoff`` on a fresh clone with
an empty build folder) and ``signoff run --release`` on either
configuration.

Runs
====

Every flow run that decided something, newest last. Slack is in ps at the
SS corner with 5% OCV and the specification's uncertainty; hold is at FF.
Up to place-3 the figures come from placement estimates and hold is before
repair, and overflow is the global placer's estimate (GPL-0041). From
route-1 on, overflow is the global router's, and route-2's slack, DRC and
area come from ``signoff run``. ``signoff.csv`` holds the recorded figures
of the last whole sign-off run, as ``signoff run --record`` wrote them.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - `synth-1 <synth-1.rst>`_
     - synthesis
     -
     -
     -
     -
     -
     - 53,977 cells, 17,851 um2 with macros
   * - `place-1 <place-1.rst>`_
     - detailed placement
     - -95 (``clk_core``)
     - -1,315
     - not measured
     - 36.6 (1.15% of tiles)
     - not run
     - 56.8% utilization
   * - `place-2 <place-1.rst>`_
     - detailed placement
     - -23 (``clk_core``), +3 (heads)
     - -232
     - -12
     - 67.1 (1.57% of tiles)
     - not run
     - 57,277 cells placed, 56.2% utilization
   * - `place-3 <place-1.rst>`_
     - detailed placement
     - +16 (``clk_core``), +0.2 (``clk_h0``)
     - 0
     - -12
     - 1.64% of tiles
     - not run
     - 54,797 cells, 52.99% at the start, 56.7% placed
   * - `synth-2 <synth-2.rst>`_
     - synthesis
     -
     -
     -
     -
     -
     - 50,902 cells, 17,319 um2 with macros (6 slots, frozen RTL)
   * - `cts-1 <cts-1.rst>`_
     - clock tree trials
     - -604 then -46 before repair
     -
     - -133 before repair
     -
     - not run
     - core skew 214 ps, heads 48 to 120 ps (placement estimate)
   * - `route-1 <route-1.rst>`_
     - detailed route, stopped at iteration 2
     - -0.06 at global route
     - -25,276 (start points)
     - met at +5 ps margin at global route
     - 0 (25% of resources)
     - 1,730 router violations when stopped
     - 11,696 hold buffers
   * - `route-2 <route-2.rst>`_
     - GDS and whole sign-off
     - -23.1
     - -143 (14 endpoints)
     - -12.1 (80 endpoints)
     - 0 (26% of resources)
     - 0 router violations, DRC passes
     - 59,906 cells, 9,213 um2 of cells, 58.7% utilization
   * - `cts-2 <cts-2.rst>`_
     - clock tree trials on route-2's placement
     - +0.3 after repair
     -
     - met at +5 ps margin, 1,274 hold cells
     -
     - not run
     - core skew 71 ps (SS) and 49 ps (FF), insertion 400 ps at SS (placement estimate)
   * - `route-3 <route-3.rst>`_
     - GDS and whole sign-off, from a fresh checkout
     - -5.1
     - -7 (2 endpoints)
     - -3.2 (31 endpoints)
     - 0 (26% of resources)
     - 0 router violations, DRC passes
     - 59,167 cells, 9,188 um2 of cells, 58.7% utilization
   * - `route-3 ECO <route-3.rst>`_
     - ECO on route-3 and whole sign-off
     - +9.2 (ECO's own timing), slack passes in sign-off
     - 0
     - +3.1 (ECO's own timing)
     -
     - ECO router 0; sign-off routing, drc and lvs fail (patches lost)
     - 9 cells to SLVT, 62 delay cells
   * - `cts-3 <cts-3.rst>`_
     - clock tree trials on route-3's placement, judged at the tree and at
       global route
     - +20.6 after repair (n1, at the 20 ps margin)
     -
     - met at the 10 ps margin, 1,929 hold cells (n1)
     -
     - not run
     - core tree 281 to 322 ps, skew 41 ps at SS (estimate); 283 to 326 ps
       at global route with the clocks routed alone
   * - `eco-2 <eco-2.rst>`_
     - ECO on route-3, database written before extraction
     - +9.2 (sign-off)
     - 0
     - +3.4 (sign-off)
     -
     - 0 router violations; routing, drc and lvs pass
     - 9 cells to SLVT, 1 driver to LVT, 62 delay cells
   * - `area-growth <area-growth.rst>`_
     - standard-cell area by class, synthesis to route-3
     -
     -
     -
     -
     -
     - 7,321 to 9,188 um2 (+25.5%): scan 812, clock tree 355, hold 248,
       repair 154, port buffers 131, gate copies 125, ties 43
   * - `exceptions <exceptions.rst>`_
     - endpoints of each timing exception on route-3, then on releases 1.3
       and 1.4 in three modes
     -
     -
     -
     -
     -
     - every covered endpoint in its declared class, every mode
   * - `route-4 <route-4.rst>`_
     - GDS and whole sign-off, from a fresh checkout; netlist checks failed
       on a naming fault
     - +19.5
     - 0
     - +4.1
     - 0 (25.7% of resources)
     - 0 router violations, DRC passes
     - 57,872 cells, 8,963 um2 of cells, 58.0% utilization
   * - `route-5 <route-5.rst>`_
     - GDS and whole sign-off, from a fresh checkout; structure, gate-level
       bench and scan shift failed (scan clock unconnected)
     - +20.6
     - 0
     - +3.3
     - 0 (25.7% of resources)
     - 0 router violations, DRC passes
     - 57,872 cells, 8,963 um2 of cells, 58.0% utilization
   * - `route-6 <route-6.rst>`_
     - GDS and whole sign-off, ECO included
     - +0.06 (+98.7 shift)
     - 0
     - +3.1 (both modes)
     - 0 (26% of resources)
     - 0 router violations, DRC passes
     - 57,921 cells, 8,969 um2 of cells, 58.0% utilization
   * - `route-7 <route-7.rst>`_
     - GDS and whole sign-off, ECO included; scan clock beside ``clk_core``,
       ``m_axi_wready`` between the copy-buffer pairs
     - +6.1 (+49.4 shift)
     - 0
     - +4.6 (+5.5 shift)
     - 0 (25.3% of resources)
     - 0 router violations, DRC passes
     - 57,760 cells, 8,952 um2 of cells, 57.9% utilization
   * - `route-8 <route-8.rst>`_
     - release 1.1: ``make signoff`` on a fresh clone of 7419b10, empty
       build folder, 93 minutes at 8 threads; ``--release`` passes
     - +6.1 (+49.4 shift)
     - 0
     - +4.6 (+5.5 shift)
     - 0 (25.3% of resources)
     - 0 router violations, DRC passes
     - identical to route-7
   * - `error-log-1 <error-log-1.rst>`_
     - release 1.2 ECO on route-8's database: insertion routed clean, timing
       repair stopped in its second round (DRT-0218), no final database
     - +4.6 after repair round 1 (-321.6 before it)
     - not measured
     - +3.8 after round 1
     - not measured
     - insertion 0 router violations
     - 604 cells added, 2,029 nets of 1.1 routed again
   * - `error-log-2 <error-log-2.rst>`_
     - release 1.2 ECO, second method (read as an override of the decoder's
       next state, patch proven, sized before routing, changes routed from a
       global route of unwired nets) on route-8's database, development build
     - +6.1 (+49.4 shift)
     - 0
     - +4.9 (+5.6 shift)
     - not measured (global route of the changed nets only)
     - 0 router violations, DRC passes; sign-off passes
     - 316 cells added, 0 moved, 540 nets routed again
   * - `error-log-3 <error-log-3.rst>`_
     - release 1.2: ``make signoff`` on a fresh clone of e67e3ec, empty build
       folder, both configurations, 143 minutes at 8 threads; ``--release``
       passes on both
     - +6.1 (+49.4 shift)
     - 0
     - +4.9 (+5.6 shift)
     - not measured (global route of the changed nets only)
     - 0 router violations, DRC passes; sign-off passes
     - identical to route-8 (1.1) and error-log-2 (1.2)
   * - `capture-1 <capture-1.rst>`_
     - release 1.3 development: capture timed on release 1.2's database (no
       miss at SS, FF or TT), capture ECO stage (no cell added), sign-off in
       three modes; trial insertion of 129 delay cells at a 40 ps crossing
       margin
     - +6.1 (+49.4 shift, +2,633 capture)
     - 0
     - +4.9 (+5.6 shift, +5.6 capture)
     - not measured (nothing routed again)
     - sign-off passes
     - identical to error-log-3's 1.2 database; trial 129 cells added, 0 moved
   * - `capture-2 <capture-2.rst>`_
     - release 1.3: ``make signoff`` on a fresh clone of 8803e3e, empty build
       folder, all three configurations, 187 minutes at 8 threads;
       ``--release`` passes on all three
     - +6.1 (+49.4 shift, +2,633 capture)
     - 0
     - +4.9 (+5.6 shift, +5.6 capture)
     - not measured (nothing routed again)
     - sign-off passes
     - identical to error-log-3 (1.1, 1.2) and capture-1 (1.3)
   * - `spares-1 <spares-1.rst>`_
     - release 1.4 development: 205 spare modules on release 1.3's
       database, placement trials, a trial route (setup lost on a held net
       routed again), first stage run (sign-off failed on 15 end-of-line
       markers at spare flops), second stage run signed off in three modes
     - +6.8 (+54.5 shift, +2,618 capture)
     - 0
     - +4.8 (+5.9 shift, +5.9 capture)
     - not measured (nets without wires routed from a global route)
     - 0 router violations; sign-off passes
     - 2,870 spare cells, 254.1 um2, beside the function's 8,996.7 um2
   * - `spares-2 <spares-2.rst>`_
     - release 1.4: ``make signoff`` on a fresh clone of 80e65c3, empty build
       folder, all four configurations, 220 minutes at 8 flow threads with
       sign-offs beside the ECO stages; ``--release`` passes on all four
     - +6.8 (+54.5 shift, +2,618 capture)
     - 0
     - +4.8 (+5.9 shift, +5.9 capture)
     - not measured (nets without wires routed from a global route)
     - sign-off passes
     - identical to capture-2 (1.1 to 1.3) and spares-1 (1.4)
   * - `ecc-priority-1 <ecc-priority-1.rst>`_
     - release 1.5 development: the bench's new cases failing on release
       1.4, the plan of 17 spares proven on release 1.4's netlist, a trial
       route of a 15-spare plan, the metal-only stage with every other wire
       held, signed off in three modes with base layers frozen
     - +6.9 (+54.7 shift, +2,618 capture)
     - 0
     - +4.9 (+5.9 shift, +5.9 capture)
     - not measured (nets without wires routed from a global route)
     - 0 router violations; 41 nets routed, 4,948 held nets unchanged;
       sign-off passes
     - 17 spares used (1.11 um2), counted with the function's 8,997.8 um2
   * - `ecc-priority-2 <ecc-priority-2.rst>`_
     - release 1.5: ``make signoff`` on a fresh clone of 5a21962, empty
       build folder; the spares stage's route killed for lack of memory
       beside four sign-offs, so not a release run; the two missing stages
       and sign-offs completed in the same clone; ``--release`` passes on
       all five configurations
     - +6.9 (+54.7 shift, +2,618 capture)
     - 0
     - +4.9 (+5.9 shift, +5.9 capture)
     - not measured (nets without wires routed from a global route)
     - sign-off passes on all five configurations after completion
     - identical to capture-2 (1.1 to 1.3), spares-1 (1.4) and
       ecc-priority-1 (1.5)
   * - `ecc-priority-3 <ecc-priority-3.rst>`_
     - release 1.5: ``make signoff SIGNOFF_FLAGS=--release`` on a fresh
       clone of f7037e8, empty build folder, all five configurations with
       the release bars, 310 minutes at 8 flow threads, at most two
       sign-offs at once
     - +6.9 (+54.7 shift, +2,618 capture)
     - 0
     - +4.9 (+5.9 shift, +5.9 capture)
     - not measured (nets without wires routed from a global route)
     - sign-off passes on all five configurations
     - identical to capture-2 (1.1 to 1.3), spares-1 (1.4) and
       ecc-priority-1 (1.5)
   * - `release-2-1 <release-2-1.rst>`_
     - release 2.0 from synthesis: stopped in detailed routing, its outline
       sized from the new netlist over the die-area limit (33,953 against
       33,861 um2); the route killed for lack of memory beside runaway
       ``awk`` processes
     - -59.1 at global route (flow's estimate)
     -
     - -3.2 at global route (flow's estimate)
     - 0
     -
     -
   * - `release-2-2 <release-2-2.rst>`_
     - release 2.0 from synthesis to the routing repair, development build;
       SIGNOFF PASS (29 checks) and every own check
     - +6.3 (+49.3 shift, +3,061 capture)
     - 0
     - +4.9 (+4.9 shift, +4.9 capture)
     - 0
     - 0 (sign-off)
     - 58,282 cells, 9,031.3 um2 of standard cells, 58.2%; 2,926 free
       spares (259.0 um2)

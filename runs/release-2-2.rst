Release-2-2: release 2.0 from synthesis
=======================================

Release-2-2 lays out release 2.0, the whole RTL with the mends of the copy
queue's age matrix and of the head time copy, from synthesis: a clone of
commit ad8b396 with ``build/`` linked to a cache folder of its own, 8 flow
threads. The synthesis stage kept release-2-1's netlist by its content key
(the same RTL and settings); every later stage ran here, from 12:20.
Commits 734641a to 39692c6 changed only the spares stage and ecc0b8f and
its follow-up added the routing repair, so the stages before them kept
their keys.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - End
     - Result
   * - Floorplan
     - 12:23
     - the frozen outline, 53.13% utilization of release 2.0's netlist
       (51,161 cells, 17,356 um2)
   * - Placement
     - 12:30
     -
   * - Clock tree and repair
     - 12:33
     - setup +20.7 ps at the 20 ps margin, 1,999 hold buffers
   * - Global route and repair
     - 12:47
     - setup +20.2 ps, hold met at the 10 ps margin, no overflow
   * - Detailed route
     - 13:34
     - 46 minutes, no violation left
   * - Timing ECO
     - 13:45
     - func setup +4.38 ps at SS before and after; hold at FF +1.26 ps
       mended to +4.20 ps by three delay cells and one resized driver
   * - Capture stage
     - 14:00
     - no capture path misses at SS, FF or TT, so no delay cell
   * - Spares stage, first and second run
     - 14:38, 15:18
     - failed, see below
   * - Spares stage, third run
     - 15:46
     - 209 modules, 2,926 cells, 1,137 nets routed in one attempt with no
       violation; func setup +6.30 ps at SS, hold +4.91 ps at FF
   * - Routing repair
     - 15:56
     - two nets routed again with no violation; timing unchanged

Spares stage
------------

The first run placed 205 modules (2,870 cells) and routed the 410 tie nets
and 706 held nets over spares. Five violations on M2 were left, all
between ``net9372``, a 39-pin net routed again because its wire crossed a
spare site, and ``net9016``, a held 3-pin net beside its new path::

   Viol/Layer          M2
   EOL                  1
   Metal Spacing        1
   eolKeepOut           3

The stage's second attempt routes the nets of the violations again with
every other net held, and the router stopped in it::

   [ERROR DRT-0053] updateGCWorker cannot find frNet in DRWorker.
   Error: spares.tcl, 523 eco: detailed routing failed (DRT-0053)

A second run (commit 734641a) repeated the first attempt exactly and, on
DRT-0053, routed the two nets again with every held net over their pins'
box, 3,074 nets, from a second global route. That route's guides missed
the pins of hundreds of nets (``DRT-0218``), and the router was killed. The
retry was taken out again.

The third run (commit 39692c6) keeps the sites under every net of more than
32 pins free of spares, as it does for the critical nets, so that no large
net is routed again. That added 460 nets to the 4,272 critical ones, moved
the modules a little (209 instead of 205, the worst reach of a type 13.99
um against the 15 um bound), and the route left no violation in one
attempt. ``net9372`` kept its wire.

Routing repair
--------------

A sign-off of the capture stage's database, run beside the spares stage to
see what else it would find, failed one routing item that the router's own
count does not show::

   FAIL  routing      4 of 5 items passed, 816 s
         fail rules/Corner_Spacing/M3: 1 ... _12589_ and net12308 at 7.191 118.737 um

Neither net is routed again by the spares stage, so the marker stays on its
database. The routing repair stage (``make repair``) routes the nets of
``flow/route_repair.txt`` again from a global route with every other net
held, here those two, with no violation left, and the timing ECO's check of
three modes then found nothing to repair. Its database is the final one.

Sign-off
--------

``signoff run -j 8 --record signoff/rme_release_2.toml`` on the final
database, 15:56 to 16:21::

   PASS  frozen       8 of 8 items passed, 126 s
   PASS  slack        63 of 63 items passed, 210 s
   PASS  routing      5 of 5 items passed, 656 s
   PASS  mutants      2 of 2 items passed, 1359 s
   SIGNOFF PASS rme_release_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (ecc-priority-1)
     - Release 2.0 (release-2-2)
   * - Setup at SS, func / shift / capture
     - +6.85 / +54.71 / +2,618.28 ps
     - +6.30 / +49.33 / +3,061.2 ps
   * - Hold at FF, func / shift / capture
     - +4.89 / +5.93 / +5.93 ps
     - +4.91 / +4.91 / +4.91 ps
   * - Worst setup path at SS, func
     - ``u_cmd.head`` to ``u_owner.bank_wdata``
     - a slot's ``state`` to its ``expiry_hit``
   * - IR drop, VSS / VDD
     - 2.32% / 2.10%
     - 2.34% / 2.11%
   * - Power at TT
     - 126.67 mW
     - 126.87 mW
   * - Coverage, lines / branches
     - 99.77% / 99.52%
     - 99.77% / 99.52%
   * - Mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20 (15 and 102 survive)

``make release-checks`` on the same database passes: scan shift through
all eight chains (1,996, 1,997, 1,996, 1,997 and 797 on each head), reset X
(29 outputs), clock report (``clk_core`` skew 51.8 ps and insertion 345.4
ps at SS, heads up to 21.3 ps and 184.9 ps), area (SLVT 7.0%, 2,926 spares
all LVT), hold report (2.49%, 2,204 cells, in three modes at three
corners), floorplan check (53.13% at the start, 58.19% final), capture
outside the chains, spare reach, inventory (209 complete modules, all
free), exceptions report, and the bench against its eight planted faults.
Each planted fault of the checks is caught. ``make views`` (15:56 to
16:11) reads back sign-off's worst setup and hold slack in three modes at
three corners to within 0.01 ps. CI (``.ci/run`` on a fresh clone, empty
HOME) passed on commit ba1f073 in 13 minutes.

Not run: a release run from an empty build folder (the spares stage and
the routing repair ran after the earlier stages here), ``signoff run
--release``, the protocol models, the area-growth report.

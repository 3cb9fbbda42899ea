Spares-1: spare cells on release 1.3
====================================

Spares-1 is the development run of release 1.4. It placed the spare modules
on release 1.3's final database, wrote the plan into the specification and
the sign-off goals, ran the spares stage, and signed the result off in
``func``, ``shift`` and ``capture`` with every own check. It ran in the
development build at 8 flow threads, where the stages of 1.1 to 1.3 were
kept by their content keys.

Placement trials
----------------

The first placements, without routing (``make spares-plan``), stopped on
cells that no module of their own could serve, always for want of a flop
within 15 um. The flop needs a run of 25 free sites, and with the release
1.2 cost of 6 um for each site under a held M2 wire it went to clean runs up
to 15 um away. In the copy region only 7% of the sites are free of both
cells and wires. The cost of a covered site decided the trade between the
number of modules and the number of held nets to route again:

.. list-table::
   :header-rows: 1

   * - Cost of a covered site (flop / other cells)
     - Result
   * - 6 / 6, 2 / 2, 1 / 1, 0.6 / 0.6 um
     - stops: a cell in ``head0`` or ``east`` stays 14.1 to 15.0 um from
       every flop
   * - 0.3 / 0.3 um
     - 182 modules, 1,944 held nets over spares
   * - 0.3 / 0.3 um, modules added 4 um north-east of the cell
     - 167 modules, 1,834 held nets
   * - 0.3 / 1.0 um
     - 185 modules, 1,043 held nets
   * - 0.3 / 2.0 um (chosen)
     - 203 modules, 729 held nets

We chose the fewest nets to route again for about 20 more modules, since
every such net can move a timing figure.

Trial route and critical nets
-----------------------------

The chosen placement was routed and repaired once as a trial. Routing ended
with no violation, but the timing ECO read func setup at SS of +1.38 ps
against release 1.3's +6.11 ps, swapped 11 cells to SLVT and put a drive
buffer on a net that had come within 3% of its slew limit. Timed afterwards
on the trial's routed database and its own extraction, the worst path is
still ``u_cmd.head[1]`` to ``u_owner.bank_wdata[24]``. None of its nets was
routed again, but several gained about 0.3 fF from new wires beside them
(``_68543_`` went from 16.67 to 17.02 fF), which added 4.8 ps of data
delay. The held net ``net9501`` was routed again and its path went from
+11.37 to +6.24 ps. The stage now times release 1.3's database first and
keeps spares off the sites under the wires of every net of a path within
30 ps of setup at SS or 15 ps of hold at FF in any mode, and of every net
within 20% of its slew or load limit at SS (4,402 nets). The plan then came
to 205 modules and 683 held nets, and the trial's database was not used
further.

First stage run
---------------

``make spares`` with that plan routed the 410 tie nets and 683 held nets in
1,026 s with no violation left, and the timing ECO found nothing to repair
(func setup +7.52 ps at SS, hold +5.12 ps at FF). Sign-off failed one check:

::

   FAIL  routing      4 of 5 items passed
         fail rules/Lef58EolKeepOut/M2: 15 ... _12279_ and inst:spare_head1_11_flop at 17.282 40.104 um ...

All 15 markers lie between a held M2 wire and the M2 pins of a spare flop,
at five flops, where the wire ends on the site next to the flop. The router
keeps the end-of-line rule against the wires that it routes but not between
a held wire and a new cell. The other 28 checks passed, with 1,072 nets
routed again. The stage now also routes again every held wire that ends on
the site next to a flop, and the sites kept for the critical nets reach one
site past their ends. The plan became 795 held nets with the same 205
modules, and the goal on nets routed again went from 1,450 to 1,600 before
the second run (Remap engine specification, Spare cells). The rows that
the failed run wrote to ``signoff.csv`` were discarded.

Second stage run
----------------

The second run (flow variant ``spares_b``, the same code as ``make
spares``) took 128 s to place, 1,047 s to route 1,205 nets with no
violation left in one attempt, and 4 minutes for the ECO's check of three
modes at three corners, which again found nothing to repair. No spare moved
after placement. Of the 795 held nets routed again, 21 are leaf nets of the
core clock tree whose M2 wires ran over a spare site. Their cells, places
and sinks are unchanged, and the core tree's skew at SS reads 52.0 ps
against 51.9 ps in release 1.3, but the stage could have kept the clock
nets clear as it does the critical nets. Its DEF has md5 ``483d4021...`` and its netlist
``4f15d7c5...``.

``signoff run signoff/rme_spares.toml -D variant=spares_b --record`` gave
SIGNOFF PASS with 29 checks (``spares-1-signoff.txt``) and wrote the
configuration's rows to ``signoff.csv``. ``frozen`` passed 8 of 8 items with
205 allowed changes each under ``clock_tree`` and ``logic``, one for each
spare flop. The goals passed at 2,870 cells added (goal 2,870), none removed
or moved, none resized, and 1,181 nets routed again (goal 1,600).

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (capture-2)
     - Release 1.4 (spares-1)
   * - Setup at SS: func, shift, capture (ps)
     - +6.11, +49.37, +2,633.1
     - +6.84, +54.47, +2,618.4
   * - Hold at FF: func, shift, capture (ps)
     - +4.91, +5.58, +5.58
     - +4.85, +5.93, +5.93
   * - Hold at TT, every mode (ps)
     - +12.53
     - +12.96
   * - Hold at SS, func (ps)
     - +25.69
     - +23.51
   * - IR drop, worst rail
     - 2.323% (16.26 mV)
     - 2.323% (16.26 mV)
   * - Power at TT, workload (mW)
     - 126.664 (leakage 2.692)
     - 126.667 (leakage 2.694)
   * - Clock skew, worst domain (ps)
     - 42.6
     - 43.4
   * - Wire length (um), vias
     - 579,424, 651,170
     - 581,694, 666,050
   * - Standard cells of the function
     - 58,076 cells, 8,996.7 um2
     - the same, with 2,870 spare cells and 254.1 um2 beside them

No path gained a cell, and the changes come from the 795 held nets routed
again. The largest is func hold at SS, which is not a binding corner. Its
worst endpoint is slot 5's ``expiry[44]`` scan input from ``scan_in[1]``,
where the net ``net12268`` from ``place12286`` ran over a spare site and was
routed again on a shorter track. It came back 8.9 fF lighter and 22.8 ps
faster, so that path fell from +48.8 ps to +23.51 ps. Func hold at FF moved by 0.06 ps to a path from
``cmd_in_data[58]`` that no spare touches, which is within the noise of
extraction. Setup at SS improved by 0.73 ps.

Own checks
----------

``make spares-checks`` passed on the database (``spares-1-own-checks.txt``).
The scan shift, reset X, clock and floorplan checks pass, and the floorplan
and scan checks keep out the 205 spare flops by their tied-off clocks. The
hold report gives 2,134 hold buffers and 2.42% of the function's 8,996.7 um2
in every mode and corner, with the 2,870 spares (254.1 um2) on a line of
their own. The area report gives 6.6% SLVT and the spares as 2,870 LVT
cells, 0.77 points of utilization. The spare reach is at most 13.99 um
(``north``, ``AOI21xp5``) against 15 um. Every planted fault was caught: the
last register of chain 1 in capture's exception, a ``capture_hold_`` cell
and a spare planted for the hold count (2,134 to 2,135 buffers, the spare
left out), a spare flop clocked from a core leaf (caught by the floorplan
and scan shift checks), ``head0``'s spares left out of the reach, and an
undeclared exception in the capture constraints. The exceptions report on
this database equals release 1.3's (run record exceptions).

The picture ``spares-1.png`` (``make spares-picture``) shows the 2,870 spare
cells in magenta over release 1.3's block, in staggered rows along every
region's edges and in the channels between the macros.

Not run
-------

The views of release 1.4 (``make spares-views``) and ``signoff run
--release`` were not run in the development build. The spares stage's
comment on the trial was corrected after this run, which changes the
stage's key but not what it does.

Remap engine release notes
==========================

Release 1.1 is the remap engine as one flat block, built from its frozen
RTL, and releases 1.2 to 1.5 are ECO stages, each on the final database of
the release before it. They are built and signed off by ``make signoff`` at
commit 196a318, with the configurations now kept in ``signoff/releases/``.
Release 2.0 lays the whole RTL out again from synthesis: the RTL of 1.1
with the changes of 1.2 and 1.5 and two mends, in the outline fixed at RTL
freeze, with the capture and spares stages of 1.3 and 1.4 as steps of the
flow. A release run is one ``make signoff`` on a fresh clone of the release
commit with an empty build folder. The README gives the latest release's
figures against the targets and their limits (rme: lease-based extent remap
engine, section Targets and results). The figures of each earlier release
are given in its own section below.

Release 2.0: copy queue order and head time copy
------------------------------------------------

Release 2.0 mends two faults of the RTL of release 1.1, which releases 1.2
to 1.5 carry unchanged, and is laid out from synthesis.

* Copy queue. A slot's row of the copy queue's age matrix was written only
  when the slot entered the queue, and a slot's bit was never cleared in the
  other rows when it left. When a ``REMAP`` reused the slot of an answered
  one while older ``REMAP`` commands still queued, two queued slots could each count
  the other as older, so neither was picked, and the queue hung until a core
  reset with its slots busy. An entering slot's bit is now cleared in every
  other row.
* Head time copy. The head's time receiver was cleared by the head reset
  and took six head edges to fill again, while the head began to serve
  sooner, so the first lookup served after a head reset could compare a
  lease's expiry against T = 0 and answer ``OK`` on an expired lease. The
  receiver is now cleared by the core reset alone.

The RTL, bench and model of release 1.5 (1.1's with the patch sets of 1.2
and 1.5) are now the sources in ``rtl/``, ``tb/`` and ``model/``, and ``ID``
still reads 0x524D02ss. The two mends have their own bench cases in
``+test=remap`` and ``+test=reset_head``. Each mend undone, which gives
release 1.5's RTL for that fault, is a planted fault of
``tests/cases/faults`` (``age_row_kept``, ``time_copy_head_reset``), and
its run fails on it. The configuration is ``signoff/rme_release_2.toml``,
with the same limits, three modes and a ``[frozen]`` table that holds the
spares stage to the capture stage's database.

The layout keeps the outline fixed at RTL freeze, the floorplan, power
grid, clock and scan structure and the flow of release 1.1, with the
capture stage and the spares stage of releases 1.3 and 1.4 after the timing
ECO, and a routing repair stage last. Run release-2-1 sized the outline
from the new netlist, over the die-area limit, and was stopped. Run
release-2-2 is the development run. Its spares stage keeps the sites under
nets of more than 32 pins free as well, after a 39-pin net routed again
over a spare left violations that two more routes could not clear, and the
routing repair routes again the two nets of the one violation that
sign-off's routing check read on the capture stage's database. Sign-off
passes (SIGNOFF PASS, 29 checks, recorded in ``runs/signoff.csv``), and so
does every own check. No release run has been made, so release 2.0 is not
tagged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (ecc-priority-1)
     - Release 2.0 (release-2-2)
   * - Synthesized cells
     - release 1.1's 50,902, with the ECO cells of 1.2
     - 51,161
   * - Setup at SS, func / shift / capture
     - +6.85 / +54.71 / +2,618 ps
     - +6.30 / +49.33 / +3,061 ps
   * - Hold at FF, func / shift and capture
     - +4.89 / +5.93 ps
     - +4.91 / +4.91 ps
   * - ``clk_core`` insertion and skew at SS
     - 324 ps, 52 ps
     - 345.4 ps, 51.8 ps
   * - Standard cells, utilization
     - 58.08% with 17 used spares
     - 58,282 cells, 9,031.3 um2, 58.2%
   * - Spares
     - 205 modules, 17 used, 2,853 free
     - 209 modules, 2,926 free
   * - Hold buffers
     - 2.42% (2,134 cells)
     - 2.49% (2,204 cells)
   * - IR drop, power at TT
     - 2.32%, 126.67 mW
     - 2.34%, 126.87 mW

Release 1.5: ECC record priority and ID revision 0x02
-----------------------------------------------------

Release 1.5 is the first change made in the metal and via layers alone,
from the spares of release 1.4. A double error in ``ECC_ERROR_ADDRESS``
now stays until the fabric manager reads it, a corrected word is recorded
only while ``uncorrectable`` is clear, and a ``CFG_READ`` of the register
clears ``uncorrectable`` first at its own edge (Remap engine interface,
Configuration registers). ``ID`` reads 0x524D02ss, so software can tell
which rule a part follows. The change is 17 spare cells in seven modules
connected by wires alone: five gates and a buffer for the record priority,
eleven cells for the revision byte (Remap engine specification at commit
196a318, section Metal-only change). Every cell, its master and place, and the fill are release 1.4's.
Its copy is ``build/ecc_priority``, its stage ``make ecc-priority`` and its
configuration ``signoff/rme_ecc_priority.toml``.

Run ecc-priority-1 is the development run. The bench's new cases fail on
release 1.4's RTL and pass on 1.5's with the planted fault caught. The plan
found and proved every term on release 1.4's netlist, and its trial route
met timing with no net beyond the plan. The stage routed the plan's 41
nets with every other wire held, the 4,948 held clock and critical nets
unchanged, and sign-off passes (SIGNOFF PASS, 29 checks, base layers
frozen with no exception) with every own check. Its rows are recorded in
``runs/signoff.csv``.

Run ecc-priority-2, a first release run on a fresh clone of 5a21962,
stopped when the kernel killed the spares stage's detailed route for lack
of memory beside four sign-offs; completed in the same clone, it repeated
every DEF and passed every check, but as two make runs. ``make signoff``
now bounds the sign-offs that run beside the ECO stages, and a release run
passes ``SIGNOFF_FLAGS=--release``.

Run ecc-priority-3 is the release run: one ``make signoff
SIGNOFF_FLAGS=--release`` on a fresh clone of f7037e8 (tag ``v1.5``) with
an empty build folder. It took 310 minutes at 8 flow threads and used at
most 34.6 GiB of memory. Every DEF repeats its development run, all five
configurations give SIGNOFF PASS with the release bars and their record
checks, every own check passes on all five databases with every planted
fault caught, and ``make ecc-priority-views`` reads back sign-off's slacks
in three modes at three corners.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (spares-2)
     - Release 1.5 (ecc-priority-1)
   * - Setup at SS, func
     - +6.84 ps
     - +6.85 ps
   * - Hold at FF, func / shift and capture
     - +4.85 / +5.93 ps
     - +4.89 / +5.93 ps
   * - Cells added, removed, moved, resized
     - 2,870, 0, 0, 0
     - 0, 0, 0, 0 (40 nets routed again)
   * - Spares used, free
     - 0, 2,870
     - 17, 2,853
   * - IR drop, power at TT
     - 2.32%, 126.67 mW
     - 2.32%, 126.67 mW

Release 1.4: spare cells
------------------------

Release 1.4 adds 205 spare modules, 2,870 LVT cells, to release 1.3's final
database, so that a later logic change can be made in the metal and via
layers alone. A module holds two ``INVx2``, a ``BUFx2``, two ``NAND2xp5``,
two ``NOR2xp33``, an ``AOI21xp5``, an ``OAI21xp5``, an ``XOR2xp5``, an
``AND2x2`` and an ``SDFHx1``, with every input on the module's own
``TIELOx1`` or ``TIEHIx1`` and the flop's clock tied low. Every cell of the
function has a spare of each type within 15 um in its own unit region
(Remap engine specification, Spare cells). The spares stage (``make
spares``) places them on free sites, routes the tie nets and the held nets
over spares, and keeps the spares off the wires of nets near a timing
limit. Its configuration is ``signoff/rme_spares.toml``.

Run spares-1 is the development run. A trial route lost 4.7 ps of setup at
SS, from new wires beside the worst paths and a held net routed again,
which led to the nets near a timing limit being kept clear of spares, and
the first whole sign-off failed on 15 end-of-line markers between
held M2 wires and spare flops, which led to the held wires beside a flop
being routed again. The second stage run passes every check (SIGNOFF PASS,
29 checks) and every own check, and its rows are recorded in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4 (spares-1)
   * - Setup at SS, func
     - +6.11 ps
     - +6.84 ps
   * - Hold at FF, func / shift and capture
     - +4.91 / +5.58 ps
     - +4.85 / +5.93 ps
   * - Cells added, removed, moved
     - none
     - 2,870, 0, 0 (1,181 nets routed again)
   * - Worst distance to a spare type
     - no spares
     - 13.99 um
   * - IR drop, power at TT
     - 2.32%, 126.66 mW
     - 2.32%, 126.67 mW

Run spares-2 is the release run: one ``make signoff`` on a fresh clone of
80e65c3 (tag ``v1.4``) with an empty build folder. It took 220 minutes at
8 flow threads, with each configuration's sign-off and own checks beside
the next ECO stage. Every DEF repeats its development run, all four
configurations give SIGNOFF PASS with their record checks, every own check
passes on all four databases, ``signoff run --release`` passes on all four,
and ``make spares-views`` reads back sign-off's slacks in three modes.

Release 1.3: scan capture
-------------------------

Release 1.3 times scan capture (``test_mode`` high, ``scan_en`` low) at SS,
FF and TT as a third mode, ``capture``, with paths between domains
included. Its constraints are in ``constraints/capture.sdc`` and its
sign-off configuration is ``signoff/rme_capture.toml`` (Remap engine
specification, Scan capture). The capture stage (``make capture``) runs on
release 1.2's final database and puts a delay cell on the branch of each
crossing that misses hold.

We measured capture on release 1.2's final database with sign-off's
parasitics (``make capture-paths``), and no path misses. The worst hold is
on a scan hop inside a domain, as in shift.

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst hold in capture
     - Head to core
   * - SS
     - +25.7 ps
     - +91.2 ps
   * - FF
     - +5.6 ps
     - +31.0 ps
   * - TT
     - +12.5 ps
     - +52.4 ps

The capture stage therefore adds no cell, and its database has the same
DEF as release 1.2's. Release 1.3's picture is release 1.2's block with
nothing marked.

Run capture-1 is the development run. ``signoff run
signoff/rme_capture.toml`` passes every check in ``func``, ``shift`` and
``capture`` (SIGNOFF PASS, 29 checks), and its rows are recorded in
``runs/signoff.csv``. The own checks pass with the hold report in all three
modes. A trial with a 40 ps margin on the crossings put 129 delay cells on
their branches and routed them clean, which shows the stage's insertion at
work. Its picture (``runs/capture-1-trial.png``, ``make capture-picture
CAPTURE_VARIANT=capture_try``) shows them at the heads' acknowledgment
FIFOs.

Run capture-2 is the release run, on commit 8803e3e (tag ``v1.3``). All
three configurations gave SIGNOFF PASS with their ``record`` checks, and
every own check passed on the three databases, in 187 minutes at 8 threads.
Releases 1.1 and 1.2 repeated run error-log-3 exactly and 1.3 repeated run
capture-1 (the same DEFs). ``make capture-views`` and ``signoff run
--release`` on all three configurations pass in the same clone.

Release 1.3's figures against the targets come from run capture-2's sign-off
and own checks (``make capture-checks``), and equal run capture-1's. The
database is release 1.2's, so only the capture figures are new.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.3
     - Measured by
   * - Copy throughput, 1 MB copy
     - 994
     - sign-off, bench ``+test=workload`` (RTL)
   * - Lookup latency
     - 5
     - sign-off, bench
   * - Bench on RTL and both netlists
     - 20 of 20 runs, gatesim 24 of 24
     - sign-off
   * - Coverage, lines and branches
     - 99.77% and 99.52%, as in release 1.2
     - sign-off ``coverage``
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - sign-off
   * - Setup slack at SS, every mode
     - +6.1 ps (func), +49.4 ps (shift), +2,633 ps
       (capture)
     - sign-off
   * - Hold slack at FF and TT, every mode
     - +4.9 ps (func), +5.6 ps (shift) and +5.6 ps
       (capture) at FF, +12.5 ps at TT
     - sign-off and ``make hold-report``
   * - Hold slack in capture at SS, FF and TT
     - +25.7, +5.6 and +12.5 ps, and head to core
       +91.2, +31.0 and +52.4 ps, as in the table above
     - sign-off and ``make capture-paths``
   * - Static IR drop per rail
     - 2.32%
     - sign-off
   * - DRC, LVS, routing, antennas
     - pass
     - sign-off
   * - Skew within each domain
     - as in release 1.2 (the same trees), and capture
       runs on the trees of shift
     - ``scripts/clock_report.tcl``
   * - Insertion delay
     - as in release 1.2
     - ``scripts/clock_report.tcl``
   * - Starting utilization, core aspect
     - as in release 1.2
     - ``make check-floorplan``
   * - SLVT share of cells
     - 6.6%
     - ``scripts/area_report.tcl``
   * - Hold-buffer share, every mode and corner
     - 2.42% (2,134 cells) in all three modes at every
       corner
     - ``make hold-report``
   * - Scan chains
     - as in release 1.2, and the registers outside the
       chains are shown off every chain (``make
       capture-outside``)
     - ``scripts/scan_shift.sh``
   * - No control output unknown after reset
     - none (29 outputs)
     - ``scripts/reset_x_check.sh``
   * - Routing layers
     - M2 to M7
     - sign-off

Release 1.2: ECC error address register
---------------------------------------

Release 1.2 adds the ``ECC_ERROR_ADDRESS`` register (Remap engine
interface, Configuration registers) as a functional ECO on release 1.1's
final database. Its RTL, bench, model and planted fault are patches in
``eco/``, and the ECO stage is ``make error-log``. ``signoff run
signoff/rme_error_log.toml`` passes every check on the ECO's database,
``rtl``, ``equiv`` and ``gatesim`` included. Run error-log-2 gives the
method and its trials.

.. list-table::
   :header-rows: 1

   * - ECO figure
     - Value
   * - Cells added
     - 316
   * - Cells of 1.1 moved or removed
     - none
   * - Nets routed again
     - 540

Run error-log-3 is the release run, on commit e67e3ec (tag ``v1.2``). Both
configurations gave SIGNOFF PASS with their ``record`` checks, every own
check passed on both databases and the copy's planted faults were caught,
in 143 minutes at 8 threads. Release 1.1 repeated run route-8 and 1.2
repeated run error-log-2 exactly (the same DEF at both ECO stages). ``make
views``, ``make error-log-views`` and ``signoff run --release`` on both
configurations pass on its databases.

Release 1.2's figures against the targets come from run error-log-3's
sign-off and own checks (``make error-log-checks``), and equal run
error-log-2's. Capture was not timed before release 1.3.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.2
     - Measured by
   * - Copy throughput, 1 MB copy
     - 994
     - sign-off, bench ``+test=workload`` (RTL)
   * - Lookup latency
     - 5
     - sign-off, bench
   * - Bench on RTL and both netlists
     - 20 of 20 runs, gatesim 24 of 24
     - sign-off
   * - Coverage, lines and branches
     - 99.77% (1,304 of 1,307) and 99.52% (620 of 623)
     - sign-off ``coverage``
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - sign-off
   * - Setup slack at SS, every mode
     - +6.1 ps (func), +49.4 ps (shift)
     - sign-off
   * - Hold slack at FF and TT, every mode
     - +4.9 ps (func) and +5.6 ps (shift) at FF, +12.5 ps
       at TT
     - sign-off and ``make hold-report``
   * - Static IR drop per rail
     - 2.32%
     - sign-off
   * - DRC, LVS, routing, antennas
     - pass
     - sign-off
   * - Skew within each domain
     - ``clk_core`` 52 ps at SS and 34 ps at FF, heads 12
       to 26 ps, shift the same
     - ``scripts/clock_report.tcl``
   * - Insertion delay
     - ``clk_core`` 324 ps at SS, heads up to 185 ps, and
       in shift at SS core 330 ps, heads up to 288 ps.
       Every tree at FF is up to 213 ps.
     - ``scripts/clock_report.tcl``
   * - Starting utilization, core aspect
     - 53.19%, 1.401:1 (58.08% final)
     - ``make check-floorplan``
   * - SLVT share of cells
     - 6.6%
     - ``scripts/area_report.tcl``
   * - Hold-buffer share, every mode and corner
     - 2.42% (2,134 cells)
     - ``make hold-report``
   * - Scan chains
     - 1,984 registers on chains 0, 2 and 3, 2,034 on
       chain 1 and 797 on each head chain, and shift
       passes
     - ``scripts/scan_shift.sh``
   * - No control output unknown after reset
     - none (29 outputs)
     - ``scripts/reset_x_check.sh``
   * - Routing layers
     - M2 to M7
     - sign-off

``runs/error-log-3.png`` (``make error-log-picture``) shows where the added
cells went, mostly in the copy engine's control region (167) and the
decoder's (83). After the release commit only the release run's records
were added for release 1.2.

Release 1.1: base block
-----------------------

Release 1.1 contains the frozen RTL (``REMAP_SLOTS`` = 6), the bench and
reference model, the flow with its clock, power, ECO and repair scripts,
the sign-off configuration, the project's own checks, the hold report, the
hand-off views (``make views``, not committed) and the integration notes.

The frozen netlist (``make synth``) and the floorplan that the floorplan
script derives from it at 53% utilization and 1.4:1 are:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells
     - 50,902
   * - Area by Liberty
     - 17,319 um2 (7,321 um2 of standard cells and 9,998 um2 of macros)
   * - Core
     - 215.19 x 153.63 um (33,060 um2)
   * - Die
     - 217.35 x 155.79 um (33,861 um2)

``signoff run signoff/rme.toml`` passes every check on the ECO's database
of ``make signoff`` (SIGNOFF PASS, recorded in ``runs/signoff.csv``). Every
target of the project's own checks is met, the shift-mode insertion
included, so ``signoff/pending`` is empty. The figures come from run
route-7, built from an empty build folder with the flow of the release
commit, and the release runs route-8 and error-log-3 repeat it exactly.
Against the targets they are as below. Capture was not timed.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.1
     - Measured by
   * - Copy throughput, 1 MB copy
     - 994
     - sign-off, bench ``+test=workload`` (RTL)
   * - Lookup latency
     - 5
     - sign-off, bench
   * - Bench on RTL and both netlists
     - 20 of 20 runs, gatesim 24 of 24
     - sign-off
   * - Coverage, lines and branches
     - 99.77% (1,281 of 1,284) and 99.50% (603 of 606)
     - sign-off ``coverage`` in run error-log-3
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - sign-off
   * - Setup slack at SS, every mode
     - +6.1 ps (func), +49.4 ps (shift)
     - sign-off
   * - Hold slack at FF and TT, every mode
     - +4.6 ps (func) and +5.5 ps (shift) at FF, +12.5 ps
       at TT
     - sign-off and ``make hold-report``
   * - Static IR drop per rail
     - 2.32% (worst rail)
     - sign-off
   * - DRC, LVS, routing, antennas
     - pass (ASAP7 has no antenna rules)
     - sign-off
   * - Skew within each domain
     - ``clk_core`` 52 ps at SS and 34 ps at FF, heads 12
       to 26 ps, shift the same
     - ``scripts/clock_report.tcl``
   * - Insertion delay
     - ``clk_core`` 323 ps at SS, heads up to 185 ps, and
       in shift at SS core 328 ps, heads up to 288 ps.
       Every tree at FF is up to 213 ps.
     - ``scripts/clock_report.tcl``
   * - Starting utilization, core aspect
     - 53.01%, 1.401:1
     - ``make check-floorplan``
   * - SLVT share of cells
     - 6.6%
     - ``scripts/area_report.tcl``
   * - Hold-buffer share, every mode and corner
     - 2.43% (2,134 cells) in both modes at every corner
     - ``make hold-report``
   * - Scan chains
     - 1,984 core and 797 head registers a chain, and
       shift passes on the final netlist
     - ``scripts/scan_shift.sh``
   * - No control output unknown after reset
     - none (29 outputs)
     - ``scripts/reset_x_check.sh``
   * - Routing layers
     - M2 to M7, and the routing check passes
     - sign-off

Run route-8 is the release run, on commit 7419b10 (tag ``v1.1``). It
repeated route-7 exactly: SIGNOFF PASS with the ``record`` check included,
and every own check passed, in 93 minutes at 8 threads. ``make views`` and
``make views-check`` pass on its database, and with the pending list empty
``signoff run --release`` passes too. After the release commit only the
release run's records were added for release 1.1.

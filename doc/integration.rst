Remap engine integration notes
==============================

The remap engine ``rme`` is hardened as one flat block in ASAP7 and sits in
the expander between the four host link layers, the fabric crossbar and the
fabric manager's mailbox. The die is 217.35 x 155.79 um (33,861 um2) and
holds about 59,000 placed cells and 20 memory macros. Heads 0 and 1 face
west, heads 2 and 3 east, the AXI4 port south and the command port north.
Signals are routed on M2 to M7, and the supply grid ends in M8 and M9
straps that the chip's bumps feed from above.

These notes give what the chip team must provide and what it can rely on.
What each port carries, and what each reset does at the ports, is defined
in the Remap engine interface. The budgets are derived in the Remap engine
specification. Figures come from run route-7, whose database passes every
check of sign-off (see Known limits and open items for what remains).

Pins
----

Every signal pin sits on the die's edge, on M4 on the west and east edges
and on M5 on the south and north edges. ``clk_core``, ``clk_scan``,
``rst_core_n`` and ``m_axi_wready`` enter on the south edge, within 1.08 um
either side of the point midway between the two copy-buffer pairs (about
x = 107.7 to 109.7 um). ``test_mode``, ``scan_en`` and the scan ports of
chains 0 to 3 are on the north edge, east of the command port.

The table gives each bus, or each group of its bits, with the span of its
pins along the edge, measured from the die's south-west corner (y on the
west and east edges, x on the south and north edges). It is generated from
the final database by ``scripts/pin_map.tcl`` and was last written from
route-7. Exact pin shapes are in the LEF abstract.

.. include:: pin_map.rst

The bits of a bus are not in order along the edge, because the pin placer
spreads them over their interface's region. The chip therefore routes to
each pin as the abstract places it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Period
     - Source
   * - ``clk_core``
     - 850 MHz
     - 1,176 ps
     - Device PLL
   * - ``clk_h0`` to ``clk_h3``
     - 800 MHz
     - 1,250 ps
     - Each host's link layer, asynchronous to the core and to each other
   * - ``clk_scan``
     - 100 MHz
     - 10 ns
     - Test pin, used only while ``test_mode`` is high

Each domain clock passes through its own clock multiplexer, which selects
``clk_scan`` while ``test_mode`` is high, and then through its own tree.
The setup uncertainty is 35 ps on ``clk_core`` and 38 ps on the head and
scan clocks. The hold uncertainty is 8 ps on every clock.

Every port budget counts from the mean clock arrival at the domain's own
registers, so the chip must deliver the clock of each neighbouring register
with that same latency. The mean arrivals of route-7 are:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 277.4 ps
     - 215.5 ps
     - 181.3 ps
   * - ``clk_h0``
     - 162.3 ps
     - 125.2 ps
     - 104.6 ps
   * - ``clk_h1``
     - 159.2 ps
     - 122.4 ps
     - 102.0 ps
   * - ``clk_h2``
     - 161.6 ps
     - 124.6 ps
     - 104.0 ps
   * - ``clk_h3``
     - 158.0 ps
     - 121.6 ps
     - 101.3 ps

They are printed by ``make views`` for each corner. Inside each domain the
registers arrive within the spread of the table below (the specification's
targets are 80 ps of skew and 350 ps of insertion).

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` insertion
     - ``clk_core`` skew
     - Head insertion
     - Head skew
   * - SS
     - 271 to 323 ps
     - 52 ps
     - 156 to 185 ps
     - 21 to 26 ps
   * - FF
     - 175 to 209 ps
     - 34 ps
     - 100 to 120 ps
     - 12 to 17 ps

Resets
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Domain
     - Minimum assertion
   * - ``rst_core_n``
     - Core, and the AXI4 interconnect behind the memory port
     - 20 ns
   * - ``rst_h0_n`` to ``rst_h3_n``
     - Head N
     - 20 ns

Every reset is active low. It is asserted asynchronously and released
through a reset synchronizer in each domain that it enters. The 20 ns
minimum is 16 cycles of the slowest functional clock and covers the
longest handshake that a reset must clear (7.4 ns). No order is required.
A reset may be asserted at any time and in any cycle of a transfer, alone
or with the others, and released at any time after its minimum.

Every valid and ready output falls as soon as its reset pin falls. Requests
sampled on the first three head edges after ``rst_hN_n`` rises may get no
response. The lookup port has no ready, so the host's link layer must hold
its requests back for those three cycles. Every later request is answered,
``NOT_READY`` until the core has confirmed the head, and a request sampled
16 or more head cycles after ``rst_hN_n`` rises is answered normally. A head
reset leaves the head's copy of the time base running, and only a core reset
clears it. After a core reset ends, the core clears the lease copies and the
owner table, and ``cmd_in_ready`` stays low and every head answers
``NOT_READY`` until then. ``cmd_in_ready`` rises at the 261st core edge
after ``rst_core_n`` rises (the 262nd when the rise falls within the setup
window of a core edge). The first packet after the release is
discarded and answered ``RESET_DISCARD``, so the fabric manager should send
a ``STATUS`` packet first. ``GUARD`` resets to 0 and must be written before
the first ``REMAP``. The AXI4 interconnect must be reset by ``rst_core_n``
too (Remap engine interface, section Resets).

A reset pin is timed as an asynchronous input. Its delay to the
synchronizers is bounded to one core period (1,176 ps), counted without
clock latency, and its hold is not checked.

Port budgets
------------

Input and output delays are the time that the chip takes outside the block,
counted from the mean clock arrival at the domain's registers. A hold
budget of 0 ps means that an input must not change before that mean
arrival, and that an output changes no earlier than that.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay
     - Output delay
     - Left in the block at SS
   * - Head N lookup, revocation and acknowledgment
     - ``hN_*``
     - ``clk_hN``
     - 500 ps
     - 500 ps
     - 712 ps
   * - Command
     - ``cmd_*``
     - ``clk_core``
     - 530 ps
     - 530 ps
     - 611 ps
   * - AXI4 memory
     - ``m_axi_*``
     - ``clk_core``
     - 765 ps
     - 765 ps
     - 376 ps
   * - Scan chains 0 to 3 in functional mode
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``clk_core``
     - 530 ps
     - 530 ps
     -
   * - Scan chain 4+N in functional mode
     - ``scan_in[4+N]``, ``scan_out[4+N]``
     - ``clk_hN``
     - 500 ps
     - 500 ps
     -

The minimum input and output delays are 0 ps on every port. The block
assumes a ``BUFx2_ASAP7_75t_R`` driving every input, clocks and resets
included, and 4 fF on every output.

In the SDC the budgets take the form ``-reference_pin``, naming the
register whose clock arrival lies nearest the domain's mean at that corner.
That register differs from corner to corner, which is why the hand-off has
one SDC per mode and corner.

Every input of a timed interface enters a register at the pin, and every
output leaves a register. The exceptions are the ready inputs of the
channels that the block drives (``m_axi_awready``, ``m_axi_wready``,
``m_axi_arready``, ``cmd_out_ready`` and ``hN_rvk_ready``). Each also
enables the loading of its channel's output registers in the same cycle,
290 registers in the case of ``m_axi_wready``. The specification gives the
reason and the split of the AXI4 budget in section Ports and timing
budgets.

Power
-----

The block has one supply, ``VDD`` and ``VSS`` at 0.63 V at the SS corner.
Its supply pins are the M9 straps in the second table under Pins, 2 um wide
and 21.6 um apart for each rail, each running the height of the core.
Rails on M1 and M2, straps on M5, M6 and M7 and the mesh on M8 and M9 bring
the supply down to the cells and macros.

Sign-off judges static IR drop with the bumps that the sign-off
configuration lists as sources, so the chip's bump array must place them
there. Each rail has a 16 um bump every 43.2 um in x and y on every other M9
strap of that rail, 20 for ``VDD`` and 15 for ``VSS``, and the ``VSS`` rows
sit halfway between the ``VDD`` rows:

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump centres, x (um)
     - Bump centres, y (um)
   * - ``VDD``
     - 10.48, 53.68, 96.88, 140.08, 183.28
     - 11.87, 55.07, 98.27, 141.47
   * - ``VSS``
     - 6.48, 49.68, 92.88, 136.08, 179.28
     - 33.47, 76.67, 119.87

With these bumps the worst drop inside the block was 16.3 mV on ``VSS`` and
14.7 mV on ``VDD`` in route-7 (2.32% and 2.10% of the 0.70 V that sign-off
solves at), against the specification's 18.9 mV (3% of 0.63 V) per rail.
The chip's own drop to the bumps comes on top of that. Sign-off's power
figure for the whole block in the sustained workload of route-7 is 126.6 mW
at TT, or 181 mA at 0.70 V. The 20 macros take 102.8 mW of it, the 74.8 mW
that their models draw and the 28 mW that the sign-off configuration adds
(3 mW for each ``fakeram_256x128`` and 1 mW for each other macro). Release
1.2 draws 126.7 mW with the same drop (error-log-3).

Scan
----

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
     - Scan registers
     - Ports on
     - Output
   * - 0 to 3
     - Core
     - 1,984 each; in release 1.2 chain 1 has 2,034 (the 50 registers of
       the error log)
     - North edge
     - As shifted in
   * - 4+N
     - Head N
     - 797 each
     - Head N's edge
     - Inverted

The scan flop has only an inverting output, so a chain of an odd number of
registers returns its data inverted. Each ``scan_out`` is ANDed with
``test_mode`` and stays low in functional mode. No chain crosses domains,
and reset synchronizers and synchronizer stages are left out of the chains.

For shift, the tester holds ``test_mode`` and ``scan_en`` high and clocks
``clk_scan`` at up to 100 MHz. ``test_mode`` selects ``clk_scan`` for every
domain and bypasses the reset synchronizers, so the reset pins drive the
domains directly. The shift constraints assume that the tester holds them
still through every shift. ``scan_en`` shifts the chains and opens every
clock gate. In functional operation both ``test_mode`` and ``scan_en`` must
be tied low.

In shift, every port is timed against the tester with 2,500 ps of input and
output delay and 0 ps of hold, counted from the mean arrival of the scan
clock at its domain's registers:

.. list-table::
   :header-rows: 1

   * - Domain
     - Mean arrival at SS
   * - Core
     - 282.3 ps
   * - Heads 0 and 1
     - 258.9 and 248.9 ps
   * - Heads 2 and 3
     - 252.0 and 243.9 ps

The scan clock enters beside ``clk_core`` and reaches the core multiplexer
over the same route. From the buffer at its pin, a line of two ``BUFx12f``
runs along the south edge and up each side to that edge's head multiplexers.
The Remap engine specification, section Clock trees and scan, gives the
structure and its estimated insertion.

In route-7 the core tree reached 277 to 328 ps at SS in shift and the heads
up to 288 ps, under the specification's 350 ps, and every tree stayed under
213 ps at FF. Hold inside each domain is met in shift at every corner.

Scan test
~~~~~~~~~

Release 1.3 times capture as well, and the patterns are stuck-at patterns
applied at the scan clock. There is no at-speed capture, because
``test_mode`` selects ``clk_scan`` on every tree and no functional clock
pulse reaches a register. ``test_mode`` stays high through load, capture and
unload. The multiplexers pass neither ``clk_core`` nor ``clk_h0`` to
``clk_h3`` in test, and the tester should hold those pins quiet.

The reset synchronizers are bypassed in test mode, so the reset pins
(``rst_core_n`` and ``rst_h0_n`` to ``rst_h3_n``) reach the registers
directly. The pattern generator may choose the level of each reset pin for a
pattern, but the pin must not move from the start of the load to the end of
the unload.

Each pattern runs in this order:

#. Load the chains with ``scan_en`` high, one ``clk_scan`` pulse for each
   register of the longest chain in the table above, at up to 100 MHz.
#. Drop ``scan_en``.
#. Measure the outputs, before the capture pulse.
#. Give exactly one ``clk_scan`` pulse with ``scan_en`` low (the capture).
#. Raise ``scan_en`` and unload, overlapped with the next pattern's load.

Chain lengths and the polarity of each ``scan_out`` are as in the table
above.

``scan_en`` may change only inside a window of the tester cycle. The
capture constraints give it an input delay of 1.0 ns (minimum) to 4.0 ns
(maximum) after the core's mean clock arrival, which keeps it clear of the
rising edge (0 and 10 ns) and the falling edge (5 ns) of ``clk_scan``. On
release 1.2's database, whose clock trees release 1.3 keeps, the core's
mean arrival is 283.6 ps at SS (run capture-1), against route-7's 282.3 ps
in the shift table above, and it is smaller at FF and TT. Counted at the
``clk_scan`` pin, a tester that moves ``scan_en`` between 1.3 and 4.0 ns
after the rising edge therefore stays inside the window at every corner.
Every other input and output is timed in capture as in shift, with 2,500 ps
of input and output delay and 0 ps of hold from the mean arrival of its
domain.

The 1,022 registers below are plain flip-flops without a scan input, so no
pattern loads them, and the pattern generator must treat them as unknown at
every capture. Their hold is not checked in capture. ``make
capture-outside`` shows on the netlist that every register named by the
capture constraints' hold exception lies on no chain.

.. list-table::
   :header-rows: 1

   * - Registers outside the chains
     - Cell
     - Count
   * - Synchronizer stages
     - ``DFFHQNx1``
     - 996
   * - Reset synchronizer stages
     - ``DFFASRHQNx1``
     - 26
   * - Spare flops (release 1.4), clock pin tied low
     - ``SDFHx1``
     - 205

The clock pins of every macro hang on its domain's tree, so the capture
pulse also clocks the 20 macros, with whatever enables, addresses and write
data the loaded registers present to them. A read gives its data only after
the pulse. A register that takes a memory output therefore captures what the
macro drove before the pulse, which no pattern sets. In the RTL every macro
output goes only to register inputs, either directly (the head lookup's
stage 3 entry) or through a multiplexer (bank, buffer side or queue hold) or
the lease expiry compare. The pattern generator must treat the memory
outputs and contents as unknown (black boxes), since a write during capture
can also change what a macro holds.

Spare cells
-----------

From release 1.4 the block holds 205 spare modules for later metal-only
changes, 2,870 LVT cells in all. A module is two ``INVx2``, a ``BUFx2``, two
``NAND2xp5``, two ``NOR2xp33``, an ``AOI21xp5``, an ``OAI21xp5``, an
``XOR2xp5``, an ``AND2x2`` and an ``SDFHx1``, held by a ``TIELOx1`` and a
``TIEHIx1``. Every spare carries no function: its inputs are tied to its
module's tie cells, its outputs are open, and the flop's clock pin is tied
low. The spares are named ``spare_<region>_<index>_<cell>`` and spread over
the block so that every cell lies within 15 um of a spare of each type in
its own region (Remap engine specification, Spare cells).

The spares are ordinary cells of the netlist (``rme.v``) and of the GDS. The
LEF abstract only gains obstructions where they sit, and the pins, outline
and pin order stay those of release 1.3, so the pin map holds. The timing
models do not change, since no spare is on a path. The tie nets
``spare_<region>_<index>_lo`` and ``_hi`` appear in the netlist and the SPEF.
The spare flops are scan flops on no chain, and the chain lengths stay as
in the Scan table. A spare flop is clocked by nothing, so a pattern
generator can leave it out.

Release 1.5 takes 17 of the spares into use for its metal-only change
(Remap engine specification, Metal-only change): five gates and a buffer in
``spare_copy_11`` and ``spare_north_24`` for the ECC record priority, and
eleven in ``spare_north_9``, ``_20``, ``_21``, ``_23`` and ``_27`` for the
``ID`` revision. A used spare carries function and is counted with it in
the size figures. No spare flop is used, so the chains and clock trees are
those of release 1.4. The other 2,853 spares stay free. ``make
spares-inventory`` lists them by region and type with the reach of each
type. After release 1.5 seven modules are incomplete (one in the copy
region, six in the north strip), and in the north strip the nearest free
``BUFx2`` now lies up to 23.4 um from a cell, a ``NAND2xp5`` 14.9 um and an
``AND2x2`` 15.6 um, against at most 14.0 um before (run ecc-priority-1).

Hand-off views
--------------

``make views`` builds the views from the final database into
``build/views`` and then reads them back with ``make views-check``. It runs
the flow first if the final database is not yet built, and ``FINAL`` can
name another results folder. None of the views is committed. Each corner and
each mode is written in an OpenROAD session of its own, because a timing
model written with several corners loaded can take the slow corner's
clock-to-output delays at the fast one.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rme.gds``
     - Layout, as streamed by the flow
   * - ``rme.v``
     - Scan-inserted netlist of the final database, without fill, tap and decap cells
   * - ``rme.lef``
     - Abstract with pins and obstructions
   * - ``rme_SS.lib``, ``rme_TT.lib``, ``rme_FF.lib``
     - Timing model of the functional mode at each corner
   * - ``rme_SS.spef``, ``rme_TT.spef``, ``rme_FF.spef``
     - Parasitics extracted from the routing
   * - ``rme_func_SS.sdc`` and so on
     - Constraints of each mode (``func`` and ``shift``, and ``capture`` from
       release 1.3) at each corner

The SDC files are in ps and fF, the units of the kit's Liberty. They are
written out by the tool with every reference register resolved, so they
need no helper script. The three SPEF files are equal, because the kit has
one set of extraction rules.

Release 1.5's views are built by ``make ecc-priority-views`` into
``build/views/ecc_priority``, and release 1.4's by ``make spares-views`` into
``build/views/spares``, each with the SDC of all three modes, and are read
back in the same way. Release 1.5 keeps release 1.4's pins, outline and
obstructions, so its LEF abstract equals 1.4's, and its timing models differ
only where the ``ID`` and ECC paths changed.

Release 1.3's views are built by ``make capture-views`` into
``build/views/capture`` (``VIEWS_MODES="func shift capture"``), with
``rme_capture_SS.sdc``, ``rme_capture_TT.sdc`` and ``rme_capture_FF.sdc``
beside the files of the other two modes, and are read back in the same way.
The views of releases 1.1 and 1.2 have ``func`` and ``shift`` only. In every
release the timing models are those of the functional mode.

The timing models are written without the ports' driving cells, so the
chip times its own drivers into the model's pins. They hold ``test_mode``
and ``scan_en`` low, so they carry no arcs from ``clk_scan``, ``test_mode``
or ``scan_en``. They also list ``VDD`` and ``VSS`` as input pins without
arcs, which the chip's netlist can leave unconnected.

To time the block from its netlist in OpenSTA, read the kit's Liberty of
the corner, the netlist, the SDC of the mode and corner and the SPEF. In
shift mode the ICG cells' ``SE`` is held high, and the kit's Liberty then
passes no clock through them in OpenSTA, because of the condition
``(ENA) + (!ENA * SE)`` on their clock arc. Read the sequential Liberty from
a copy without that condition, as ``scripts/views_check.tcl`` does. With it,
the views gave the same worst setup and hold slack as sign-off in both modes
at all three corners, to within 0.01 ps (run record views: hand-off views
of route-3).

Make targets
------------

Every target writes its results under ``build/``. The test command, which CI
runs, is ``make ci``. It runs ``signoff run signoff/rme.toml --only
lock,design,bench,coverage,mutants``, lays out the release 1.2 copy and runs
``signoff run signoff/rme_error_log.toml --only lock,design,bench`` on it,
runs ``cases-cones``, then synthesis through detailed placement, ``signoff
run --early`` on the placed database for 1.1's configuration and for release
1.3's (which reads the capture constraints), and the floorplan and scan
check.

``make signoff`` builds and signs off releases 1.1 to 1.5 with the stages
and checks in the table below. Each release's sign-off and own checks run
beside the later releases' ECO stages, with a make job for each of the five
configurations. A sign-off becomes ready only when its stage has ended, so
the next stage always finds a job slot and never waits behind sign-offs.
Only one sign-off runs until the spares stage has ended, and two after
(``SIGNOFF_SLOTS``); a waiting sign-off takes the next sign-off slot that
comes free. A sign-off with its children peaks at about 14.5 GB (the
routing check) and the spares stage's detailed route at 22 GB, and on a
machine of 47 GB that route was killed for lack of memory beside four
sign-offs (run ecc-priority-2). A flow stage runs at 8
threads and each sign-off at 3 cores (``SIGNOFF_CORES``). A release run is
``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone with an empty
build folder, so that every sign-off applies the release bars. If an ECO
stage fails, the releases before it are still signed off and the target
fails. A sign-off keeps its slot through its own checks. From an empty
build folder release 1.1's part takes about 57 minutes to its ECO database
at 8 threads, and the whole target took 310 minutes in run
ecc-priority-3, the release run of release 1.5.

.. list-table::
   :header-rows: 1

   * - Release
     - Stage
     - Sign-off
     - Own checks
   * - 1.1
     - Synthesis to the routed database, then ``make eco``: timing of every
       mode and corner with sign-off's constraints, faster Vt for setup,
       delay cells for hold, larger drivers for slew, an incremental route
       and the final GDS, in the flow variant ``eco``. The bump sources are
       then written from the floorplan.
     - ``signoff run signoff/rme.toml``, every check in both modes at every
       corner on the ECO's database
     - ``make own-checks``: scan shift, reset X check, clock, area, hold and
       floorplan reports
   * - 1.2
     - ``make error-log``: the patched copy in ``build/error_log``, its
       synthesis, the patch built and proven against it, the insertion of
       the new logic into 1.1's final database, its sizing, routing and
       timing repair, in the flow variant ``error_log``
     - ``signoff run signoff/rme_error_log.toml``, which also runs the copy's
       coverage and mutants
     - ``make error-log-checks``: the own checks on that database with the
       copy's planted faults
   * - 1.3
     - ``make capture``: capture timed at FF, TT and SS on release 1.2's
       final database, a delay cell on the branch of each crossing that
       misses hold, and the timing repair in all three modes, in the flow
       variant ``capture``
     - ``signoff run signoff/rme_capture.toml``
     - ``make capture-checks``: the own checks on its database with the hold
       report in three modes, and the check that capture's hold exception
       names no register of a chain
   * - 1.4
     - ``make spares``: 205 spare modules placed on free sites of release
       1.3's final database in each unit region, the tie nets and the held
       nets over spares routed, and the timing checked in all three modes,
       in the flow variant ``spares``
     - ``signoff run signoff/rme_spares.toml``
     - ``make spares-checks``: the own checks on its database in three modes,
       the spares' reach, the exceptions report, and the planted faults of
       each
   * - 1.5
     - ``make ecc-priority``: the patched copy in ``build/ecc_priority`` and
       its synthesis, the plan on release 1.4's final database (terms found
       and proven, spares picked, the change proven against the synthesis),
       the spares connected and the plan's nets routed with every other wire
       held, timing checked in three modes at three corners, in the flow
       variant ``ecc_priority``
     - ``signoff run signoff/rme_ecc_priority.toml``, which also runs the
       copy's coverage and mutants
     - ``make ecc-priority-checks``: the own checks on its database in three
       modes, the spare inventory, the exceptions report, the held wires,
       the copy's planted faults and the planted faults of release 1.4

The other targets are:

.. list-table::
   :header-rows: 1

   * - Make target
     - What it does
   * - ``views``
     - Writes the hand-off views (GDS, netlist, LEF, and SPEF, Liberty and
       the SDC of each mode for each corner) to ``build/views`` and reads
       them back (``make views-check``)
   * - ``hold-report``
     - Writes the hold report alone
   * - ``bench``
     - Runs the bench on the RTL through ``signoff``
   * - ``place``
     - Runs the flow from synthesis through detailed placement
   * - ``check-floorplan``
     - Checks the floorplan and scan targets on a placed database
   * - ``check-floorplan-fault``
     - Passes only if the floorplan check catches a planted fault
   * - ``area-growth``
     - Reports standard-cell area by class and stage
   * - ``exceptions-report``
     - Reports the endpoints of every timing exception in the three modes
       on the latest release's database
   * - ``model``
     - Runs the protocol models (outside CI)
   * - ``error-log-faults``
     - Runs the release 1.2 copy's bench against its planted faults
   * - ``error-log-paths``
     - Reports the release 1.2 ECO's slack by path class
   * - ``error-log-views``
     - Writes release 1.2's hand-off views to ``build/views/error_log``
   * - ``error-log-picture``
     - Draws the release 1.2 ECO's added and resized cells over 1.1's block
       (``build/reports/error_log.png``)
   * - ``capture-paths``
     - Reports slack by path class in one mode at every corner (capture on
       release 1.2's database by default)
   * - ``capture-outside``, ``capture-outside-fault``
     - Show the registers of capture's hold exception off every chain, and
       must catch a planted scan register
   * - ``capture-views``
     - Writes the views with the capture SDC to ``build/views/capture``
   * - ``capture-picture``
     - Draws the cells that the capture ECO added
   * - ``spares-plan``
     - Places the spare modules on release 1.3's final database without
       routing and writes the plan (counts by region, reach by type, nets to
       route)
   * - ``spares-reach``, ``spares-reach-fault``
     - Report the worst distance from a cell to a spare of each type in its
       region, and must fail with one region's spares left out
   * - ``hold-report-fault``, ``spare-clock-fault``
     - Must see a planted capture delay cell counted and a spare left out of
       the hold-buffer share, and catch a clocked spare flop off every chain
   * - ``exceptions-report-fault``
     - Must catch an undeclared exception added to the capture constraints
   * - ``spares-views``, ``spares-picture``
     - Write release 1.4's views to ``build/views/spares``, and draw the
       spares over release 1.3's block
   * - ``ecc-priority-tree``, ``ecc-priority-synth``
     - Lay out the release 1.5 copy in ``build/ecc_priority`` and synthesize it
   * - ``ecc-priority-plan``
     - Writes release 1.5's plan on release 1.4's final database (terms,
       spares, connections, nets to route, proofs and slack)
   * - ``ecc-priority``
     - Release 1.5's metal-only stage, with its GDS and held-wire report
   * - ``ecc-priority-checks``
     - The own checks on release 1.5's database with every planted fault
   * - ``used-spare-fault``, ``held-wires-fault``
     - Must count a planted used spare with the function, and fail on a
       held clock net whose wire moved
   * - ``spares-inventory``
     - Reports the free spares by region and type with their reach
   * - ``ecc-priority-faults``
     - Runs the release 1.5 copy's bench against its planted faults
   * - ``ecc-priority-views``, ``ecc-priority-picture``
     - Write release 1.5's views to ``build/views/ecc_priority``, and draw the
       used spares and their wires over release 1.4's block

The project's own checks are listed in ``tests/cases/checks.mk``. Among them
are ``bench-faults`` (four RTL faults the bench must catch) and
``cases-cones``, which CI also runs (the release 1.2 patch builder's proof
must fail on a planted join that agrees with the copied cone on every
sample, and reject it when simulation proposes it).

Known limits and open items
---------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (route-7)
   * - Setup slack at SS, functional mode
     - +6.1 ps after the ECO, on the ``u_cmd.head`` to ``u_owner.bank_wdata`` paths
   * - Memories
     - Typical-only timing views, so every path through a macro is an estimate
   * - Memory layout
     - The kit ships none, so the GDS holds the four macro types as empty cells
   * - Release 1.2 (``ECC_ERROR_ADDRESS``)
     - Its ECO database passes sign-off in the release run (run error-log-3, tag ``v1.2``) and keeps 1.1's ports, pins, outline, pin order and placement, so the pin map holds for both releases; chain 1 grows to 2,034 registers and, with an even count, its ``scan_out`` still returns the data as shifted in. ``make views`` writes 1.1's views and ``make error-log-views`` writes 1.2's
   * - Release 1.4 (spare cells)
     - 205 spare modules, 2,870 LVT cells with every input tied and every output open, added to release 1.3's final database; ports, pins, pin order, outline, placement of every other cell and the clock trees' cells are kept, so the pin map holds. Sign-off ``rme_spares`` passes in the release run (spares-2, tag ``v1.4``), with setup +6.8 ps at SS and hold +4.8 ps at FF in ``func``. ``make spares-views`` writes its views
   * - Release 1.5 (ECC record priority, ``ID`` 0x02)
     - A metal-only change from 17 spares on release 1.4's final database: every cell, master, place and fill, the pins, outline, pin order, clock trees and chains are release 1.4's, so the pin map and the LEF abstract hold. Sign-off ``rme_ecc_priority`` passes with the release bars in the release run (ecc-priority-3, tag ``v1.5``), with setup +6.85 ps at SS and hold +4.89 ps at FF in ``func``. ``make ecc-priority-views`` writes its views
   * - Release 1.3 (scan capture)
     - Capture is timed at SS, FF and TT in the sign-off configuration ``rme_capture``, which passes in the release run (run capture-2, tag ``v1.3``); ``make capture-views`` writes release 1.3's views. On release 1.2's final database with sign-off's parasitics no path misses in capture (run capture-1). Worst hold is +25.7 ps at SS, +5.6 ps at FF and +12.5 ps at TT, on a scan hop inside a domain, the same path as in shift. Head to core has +91.2, +31.0 and +52.4 ps, core to head +90.1, +35.9 and +55.4 ps, and the scan-enable pins +996.9 ps of hold and +2,633 ps of setup at SS, so the capture ECO plans no delay cell

Two mutants survive (15, a slot's tag-register clock inverted at its gate,
and 102 of the lease store, which no reachable state shows).

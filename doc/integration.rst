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
specification. Unless another run is named, figures come from run route-7,
a layout of release 1.1's RTL whose database passes every check of
sign-off. Figures of the final database come from run release-2-2, and
Known limits and open items lists what remains.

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
the final database by ``scripts/pin_map.tcl``, here from that of run
release-2-2. Exact pin shapes are in the LEF abstract.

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

With these bumps the worst drop inside the block is 16.3 mV on ``VSS`` and
14.7 mV on ``VDD`` in route-7 (2.32% and 2.10% of the 0.70 V that sign-off
solves at), against the specification's 18.9 mV (3% of 0.63 V) per rail.
The chip's own drop to the bumps comes on top of that. Sign-off's power
figure for the whole block in the sustained workload of route-7 is 126.6 mW
at TT, or 181 mA at 0.70 V. The 20 macros take 102.8 mW of it, the 74.8 mW
that their models draw and the 28 mW that the sign-off configuration adds
(3 mW for each ``fakeram_256x128`` and 1 mW for each other macro). On the
final database of run release-2-2 the figures are 16.4 mV on ``VSS`` and
14.7 mV on ``VDD`` (2.34% and 2.11%) and 126.9 mW.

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
     - 1,996 on chains 0 and 2, 1,997 on chains 1 and 3
     - North edge
     - As shifted in on chains 0 and 2, inverted on chains 1 and 3
   * - 4+N
     - Head N
     - 797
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

In route-7 the core tree reaches 277 to 328 ps at SS in shift and the heads
up to 288 ps, under the specification's 350 ps, and every tree stays under
213 ps at FF. Hold inside each domain is met in shift at every corner.

Scan test
~~~~~~~~~

Capture is timed as well (Remap engine specification, Scan capture), and the
patterns are stuck-at patterns applied at the scan clock. There is no
at-speed capture, because ``test_mode`` selects ``clk_scan`` on every tree
and no functional clock pulse reaches a register. ``test_mode`` stays high
through load, capture and unload. The multiplexers pass neither ``clk_core``
nor ``clk_h0`` to ``clk_h3`` in test, and the tester should hold those pins
quiet.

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
rising edge (0 and 10 ns) and the falling edge (5 ns) of ``clk_scan``.
Counted at the ``clk_scan`` pin, a tester that moves ``scan_en`` between
1.3 and 4.0 ns after the rising edge stays inside the window at every
corner while the core's mean arrival stays under 300 ps at SS, since it is
smaller at FF and TT. In run capture-1 it is 283.6 ps at SS, against
route-7's 282.3 ps in the shift table above. On the final database it is
293.1 ps (run release-2-2, ``make views``).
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
   * - Spare flops, clock pin tied low
     - ``SDFHx1``
     - One in each spare module (Spare cells)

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

The block holds 209 spare modules for later metal-only changes, 2,926 LVT
cells in all, and every spare is free (run release-2-2). A
module is two ``INVx2``, a ``BUFx2``, two ``NAND2xp5``, two ``NOR2xp33``, an
``AOI21xp5``, an ``OAI21xp5``, an ``XOR2xp5``, an ``AND2x2`` and an
``SDFHx1``, held by a ``TIELOx1`` and a ``TIEHIx1``. Every spare carries no
function: its inputs are tied to its module's tie cells, its outputs are
open, and the flop's clock pin is tied low. The spares are named
``spare_<region>_<index>_<cell>`` and spread over the block so that every
cell lies within 15 um of a spare of each type in its own region (Remap
engine specification, Spare cells).

The spares are ordinary cells of the netlist (``rme.v``) and of the GDS. They
add obstructions to the LEF abstract where they sit, and the spares stage
keeps the capture stage's pins, outline and pin order. No spare is on a
path, so the timing models have no arc through one. The tie nets
``spare_<region>_<index>_lo`` and ``_hi`` appear in the netlist and the SPEF.
The spare flops are scan flops on no chain, and the chain lengths are those
of the Scan table. A spare flop is clocked by nothing, so a pattern
generator can leave it out.

A spare counts as used when its output drives a load, and a tie cell when it
holds a cell of the function or a used spare. A used spare is counted with
the function in the size figures and the hold-buffer share. ``make
spares-inventory`` lists the free spares by region and type with the reach
of each type, and ``make spares-picture`` draws them over the capture
stage's database (``build/reports/spares.png``).

Hand-off views
--------------

``make views`` builds the views from the final database (the routing
repair's, ``VIEWS_FINAL``) into ``build/views`` and then reads them back with ``make
views-check``. It runs the flow first if the final database is not yet
built. None of the views is committed. Each corner and each mode is written
in an OpenROAD session of its own, because a timing model written with
several corners loaded can take the slow corner's clock-to-output delays at
the fast one.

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
   * - ``rme_func_SS.sdc`` to ``rme_capture_FF.sdc``
     - Constraints of each mode (``func``, ``shift`` and ``capture``) at each
       corner

The SDC files are in ps and fF, the units of the kit's Liberty. They are
written out by the tool with every reference register resolved, so they
need no helper script. The three SPEF files are equal, because the kit has
one set of extraction rules.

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
the views gave the same worst setup and hold slack as sign-off in ``func``
and ``shift`` at all three corners, to within 0.01 ps (run record views:
hand-off views of route-3). ``make views-check`` prints the worst slack of
every mode and corner for that comparison. On the final database of run
release-2-2 the views give sign-off's worst setup and hold slack in all
three modes at all three corners to within 0.01 ps.

Make targets
------------

Every target writes its results under ``build/``, except ``bumps``, which
writes the committed ``signoff/rme.bumps.toml``. Each flow stage keeps a key
of its inputs' content beside its results and runs again only when its own
inputs or an earlier stage's key change. A flow stage runs at 8 threads.

``make signoff`` lays the block out from synthesis in one chain: synthesis,
floorplan, placement, clock tree, routing, the timing ECO in ``func`` and
``shift`` (flow variant ``eco``), the capture stage on the timing ECO's
database (flow variant ``capture``), the spares stage on the capture
stage's database (flow variant ``spares``) and the routing repair on the
spares stage's database (flow variant ``repair``, the final database), with
the bump sources written from the floorplan. It then runs ``signoff run -j 8
signoff/rme_release_2.toml`` (``SIGNOFF_CORES``), every check in ``func``,
``shift`` and ``capture`` at every corner, and then ``make release-checks``
on the same database, which runs even when sign-off fails. The target fails
when either fails. The sign-off starts only once the flow has ended, so it
never shares the machine with a detailed route (22.1 GB in the spares stage,
run ecc-priority-2). A release run is ``make signoff
SIGNOFF_FLAGS=--release`` on a fresh clone with an empty build folder, so
that sign-off applies the release bars. Release 2.0 has had no release run,
so its time from an empty build folder is not measured.

The test command, which CI runs, is ``make ci``. It runs ``signoff run
signoff/rme_release_2.toml --only lock,design,bench,coverage,mutants``, then
``make ci-flow``.

.. list-table::
   :header-rows: 1

   * - Make target
     - What it does
     - What it reads
   * - ``signoff``
     - The flow to the final database, sign-off in three modes, then
       ``release-checks``
     - RTL, ``flow/``, ``constraints/``, ``signoff/rme_release_2.toml``
   * - ``release-checks``
     - ``own-checks`` with the hold report in three modes,
       ``capture-outside-fault``, ``hold-report-fault``,
       ``used-spare-fault``, ``spare-clock-fault``, ``spares-reach-fault``,
       ``spares-inventory``, ``exceptions-report-fault`` and
       ``bench-faults``, each reported even when another fails, into
       ``build/checks/release``
     - The final database, sign-off's parasitics of it
       (``build/signoff/rme_release_2/parasitics``), the synthesized netlist
   * - ``own-checks``
     - Scan shift through every chain, reset X check, clock report, area
       report, hold report and floorplan check
     - ``FINAL``, ``SIGNOFF_OUT``, ``SYNTH_ODB`` (the final database, its
       sign-off and the synthesized netlist by default)
   * - ``ci``
     - Sign-off's lock, design, bench, coverage and mutants checks, then
       ``ci-flow``
     - RTL, bench, ``signoff/rme_release_2.toml``, and the flow's inputs
       through placement
   * - ``ci-flow``
     - The flow through detailed placement, ``signoff run
       signoff/rme_release_2.toml --early`` and the floorplan and scan check
     - The placed database
   * - ``bench``
     - ``signoff run signoff/rme_release_2.toml --only lock,design,bench``
     - RTL and bench
   * - ``model``
     - The protocol models (outside CI)
     - ``model/``
   * - ``synth``, ``floorplan``, ``global-place``, ``place``, ``cts``,
       ``global-route``, ``route``
     - The flow stages up to detailed route, each on the one before (flow
       variant ``base``)
     - RTL, ``flow/``, ``constraints/``
   * - ``finish``
     - Fill and GDS of the routed database in the variant ``base``, outside
       the chain of ``signoff``
     - The routed database
   * - ``eco``
     - The timing ECO, with setup, hold, slew and load repair in ``func``
       and ``shift`` at every corner, and its GDS (flow variant ``eco``)
     - The routed database, ``constraints/func.sdc`` and ``shift.sdc``
   * - ``capture``
     - The capture stage, with capture timed at FF, TT and SS, a delay cell
       on each crossing that misses hold, repair in three modes and its GDS
       (flow variant ``capture``)
     - The timing ECO's database, ``constraints/capture.sdc``
   * - ``spares``
     - The spares stage, with the spare modules placed and their nets
       routed, timing checked in three modes and its GDS (flow variant
       ``spares``)
     - The capture stage's database
   * - ``repair``
     - The routing repair: the nets of ``flow/route_repair.txt`` routed
       again with every other net held, timing checked in three modes and
       its GDS (flow variant ``repair``, the final database)
     - The spares stage's database, ``flow/route_repair.txt``
   * - ``spares-plan``
     - The modules placed without routing, and the plan (counts by region,
       reach by type, nets to route)
     - The capture stage's database
   * - ``bumps``
     - Writes the bump sources into ``signoff/rme.bumps.toml``
     - The floorplan database
   * - ``views``, ``views-check``
     - The hand-off views into ``build/views``, and their read-back
     - The final database (``VIEWS_FINAL``)
   * - ``hold-report``
     - Hold slack by mode, corner and path class, with the hold-buffer share
       (``HOLD_MODES``, ``func`` and ``shift`` by default)
     - The final database and sign-off's parasitics
   * - ``hold-report-fault``
     - Must count a planted capture delay cell as one hold buffer more,
       leave a planted spare out of the standard cells, and still time the
       copy in ``func``
     - The final database and sign-off's parasitics
   * - ``used-spare-fault``
     - Must count a planted used spare, with the tie cell that holds its
       input, with the function
     - The final database
   * - ``spare-clock-fault``
     - The floorplan check and the scan shift check must both fail on a
       spare flop clocked from the core tree and left off every chain
     - The final database, the synthesized netlist
   * - ``spares-reach``, ``spares-reach-fault``
     - The worst distance from a cell to a spare of each type in its region,
       which must fail with one region's spares left out (``REGION``)
     - The final database
   * - ``spares-inventory``
     - The free spares by region and type, with their reach and no bound
     - The final database
   * - ``spares-picture``
     - Draws the spares over the capture stage's database
       (``build/reports/spares.png``)
     - The final and the capture stage's databases
   * - ``capture-picture``
     - Draws the cells that the capture stage added
       (``build/reports/capture.png``)
     - The capture stage's and the timing ECO's databases
   * - ``capture-paths``
     - Slack by path class in one mode (``MODE``, ``capture`` by default) at
       SS, FF and TT, with every endpoint under ``CP_MARGIN_PS`` listed
     - The final database and sign-off's parasitics (``ODB``, ``SPEF_DIR``
       for others)
   * - ``capture-outside``, ``capture-outside-fault``
     - Shows every register of capture's hold exception off every chain, and
       must fail on the last register of chain 1 planted in the list
     - The capture stage's database (``ODB``), the final one in
       ``release-checks``
   * - ``exceptions-report``, ``exceptions-report-fault``
     - The endpoints of every timing exception in the three modes, each held
       to its declared class, and a run that must fail on an undeclared
       exception added to the capture constraints
     - The final database and sign-off's SS parasitics
   * - ``check-floorplan``, ``check-floorplan-fault``
     - The floorplan and scan targets, and a run that must catch each planted
       fault (macro orientation, pin side, scan clock)
     - The placed database (``ODB``), the synthesized netlist
   * - ``place-report``
     - Placed timing by clock at both corners, cell counts by unit and a
       picture
     - The placed database
   * - ``area-growth``
     - Standard-cell area by class and stage
     - The stage databases of the variant ``base``

``eco-run``, ``capture-run``, ``spares-run`` and ``repair-run`` are the bodies of those four
stages, and run them without looking at the stage's key.

The checks of the project's own scripts on small cases are in
``tests/cases/checks.mk``. ``checks-cases`` runs the scan shift, reset X,
clock report and area report scripts each on a good and a bad case.
``bench-faults``, which ``release-checks`` runs, applies each planted RTL
fault of ``tests/cases/faults`` (six) to a copy of the RTL and must see its
bench run fail, where the same run passes on the unchanged RTL.
``cases-cones`` holds the cone builder of release 1.2's ECO,
``scripts/error_log_cones.py``, to its proof. A planted join that agrees with
the copied cone on every sample must fail the proof, and the builder must
reject it when simulation proposes it.

The ECO stages of releases 1.2 and 1.5 (``flow/error_log.tcl``,
``flow/ecc_priority.tcl``, their scripts and the patches in ``eco/``) have no
target. They build those releases at commit 196a318, and the sign-off
configurations of releases 1.1 to 1.5 are in ``signoff/releases/`` (Remap
engine release notes).

Known limits and open items
---------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Sign-off of the final database
     - SIGNOFF PASS (29 checks) for ``signoff run signoff/rme_release_2.toml``
       on the final database of run release-2-2, a development run; no
       release run of release 2.0 has been made
   * - Setup slack at SS, functional mode
     - +6.30 ps (run release-2-2), on a slot's expiry check
       (``u_seq.slots[3].u_slot.state`` to ``expiry_hit``); hold at FF
       +4.91 ps in every mode
   * - Memories
     - Typical-only timing views, so every path through a macro is an estimate
   * - Memory layout
     - The kit ships none, so the GDS holds the four macro types as empty cells
   * - Scan capture
     - Timed at SS, FF and TT by sign-off on the final database. Worst
       hold in capture is +26.65 ps at SS, +4.91 ps at FF and +14.99 ps at
       TT, and the capture stage added no delay cell (run release-2-2). In
       run capture-1 no path misses in capture,
       and the worst hold is +25.7 ps at SS, +5.6 ps at FF and +12.5 ps at
       TT, on a scan hop inside a domain, the same path as in shift
   * - Spare cells
     - Every spare is free, with every input tied and every output open
       (count in section Spare cells). The final database keeps the capture stage's
       ports, pins, pin order, outline, placement and clock trees, which
       sign-off's ``frozen`` check holds

In the mutant draws of runs error-log-1 and ecc-priority-1 two mutants
survive (15, a slot's tag-register clock inverted at its gate, and 102 of
the lease store, which no reachable state shows). The draw of ``make ci``
on the whole RTL leaves the same two (CI on commit 18979fd).

Capture-1: scan capture on release 1.2
======================================

Capture-1 is the development run of release 1.3. It timed the new mode
``capture`` on release 1.2's final database, set the ECO's ceilings from
that measurement, ran the capture ECO stage and signed its database off in
``func``, ``shift`` and ``capture``. It ran in the development build
(8 threads), where the stages of 1.1 and 1.2 ran again because
``flow/eco.tcl`` changed.

Measurement
-----------

``make capture-paths`` timed ``capture`` on release 1.2's final database
with the parasitics that its sign-off extracted, one corner a session, and
took the worst path of each endpoint for each pair of clocks. No endpoint
of any class is under 0 ps at any corner:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints (hold)
     - Hold SS (ps)
     - Hold FF (ps)
     - Hold TT (ps)
     - Setup SS (ps)
   * - Head to core
     - 96
     - +91.2
     - +31.0
     - +52.4
     - +9,649
   * - Core to head
     - 600
     - +90.1
     - +35.9
     - +55.4
     - +8,769
   * - Within a domain
     - 21,585
     - +25.7
     - +5.6
     - +12.5
     - +8,810
   * - Clock-gate enables
     - 498
     - +98.9
     - +46.8
     - +66.3
     - +9,343
   * - Into memories
     - 1,520
     - +58.7
     - +6.4
     - +27.6
     - +8,764
   * - Scan-enable and clock-gate ``SE`` pins
     - 11,672
     - +996.9
     - +999.3
     - +996.9
     - +2,633
   * - Input ports
     - 758
     - +38.8
     - +11.2
     - +21.5
     - +4,122
   * - Output ports
     - 825
     - +115.2
     - +51.2
     - +76.8
     - +7,046

The worst head-to-core path runs from ``u_head0.u_ack_fifo.entry[2][19]``
to ``u_head0.u_ack_fifo.tag[19]``::

   238.3 ^ u_head0.u_ack_fifo.entry[2][19]$_DFFE_PP_/CLK
   399.3 ^ u_head0.u_ack_fifo.tag[19]$_DFFE_PP_/D    data arrival
   314.3 ^ u_head0.u_ack_fifo.tag[19]$_DFFE_PP_/CLK
   308.1   data required (8.0 uncertainty, -5.3 pessimism, -9.0 hold)
    91.2   slack (MET)

It needs 70 ps of data delay, as the plan estimated, and the clock-to-output
delay and the FIFO's read multiplexer give it 161 ps. The worst hold in
capture is the scan hop into ``u_seq.slots[4].u_slot.saved[0].expiry[13]``,
the same path and slack as in shift. With ``scan_en`` inside its window
(1.0 to 4.0 ns after the core's mean arrival), its pins keep about 1 ns of
hold and 2.6 ns of setup.

``signoff run signoff/rme_capture.toml -D variant=error_log --only
corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,crossings``
on the same database passed all nine checks in the three modes. So no
delay cell was planned, and the ceilings in ``signoff/rme_capture.toml``
were set to zero cells added, removed and moved and zero nets routed again
before the stage first ran.

ECO stage and sign-off
----------------------

``make capture`` ran 1.1's ECO stage and the release 1.2 stage again
(their input ``flow/eco.tcl`` had changed): 1.1's DEF has md5
e930f68e0275cf6792e3123d60f871ad and 1.2's be8b91bbd59c55c4ff70ea1884072496,
as in error-log-3. The capture stage then found no capture path under the
3 ps margin at any corner::

   capture FF worst hold 5.58 ps
   capture TT worst hold 12.53 ps
   capture SS worst hold 25.69 ps
   delay_cells 0

and the repair in three modes found nothing to do::

   eco: round1 capture FF setup 3859.26 ps, hold 5.58 ps, 17 pins near their slew or load limit
   eco: round1 capture SS setup 2633.07 ps, hold 25.69 ps, 0 pins near their slew or load limit
   eco: 0 cells to SLVT, 0 drivers resized, 0 drive buffers and 0 delay cells added

The capture database's DEF and netlist equal release 1.2's. After a fix to
the stage's check session (found by the trial below), the stage ran again
with the same result.

``signoff run signoff/rme_capture.toml --record`` gave SIGNOFF PASS with 29
checks, which wrote the configuration's rows into ``runs/signoff.csv``
(excerpt in ``runs/capture-1-signoff.txt``). The capture items of its slack
check:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Output hold
     - Recovery
   * - SS
     - +2,633 ps (``scan_en``)
     - +25.7 ps
     - +115.2 ps
     - +6,993 ps
   * - FF
     - +3,859 ps
     - +5.6 ps
     - +51.2 ps
     - +7,204 ps
   * - TT
     - +3,481 ps
     - +12.5 ps
     - +76.8 ps
     - +7,131 ps

Its ``crossings`` check passed with the reset entry for capture (printed as
listed and not verified, as scheme ``other`` is), and ``exceptions`` notes
the hold-only false path of ``constraints/capture.sdc`` as one that the
project must prove. The specification, section Scan capture, gives the
argument, and ``make capture-outside-fault`` covers its netlist part.

Own checks
----------

``make capture-checks`` passed on the capture database (excerpt in
``runs/capture-1-own-checks.txt``): scan shift through all eight chains
(1,984, 2,034, 1,984, 1,984 and four of 797), the reset X check, the clock
report (core 277.7 to 329.5 ps at SS in shift, skew 51.9 ps), the area
report (58.1%, 6.6% SLVT), the floorplan check and the hold report, now in
three modes. The hold-buffer share is 2.42% (2,134 cells) in every mode and
corner, and the worst hold is +4.9 ps in ``func``, +5.6 ps in ``shift`` and
+5.6 ps in ``capture`` at FF. ``make capture-outside`` found the 1,022
registers that capture's hold exception names (996 ``DFFHQNx1``, 26
``DFFASRHQNx1``) on no chain, and failed as it must with the last register
of chain 1 planted in the list::

   fault scan_register: caught
   CAPTURE OUTSIDE FAIL registers on a chain named by set_false_path -hold -to: 1,
     u_seq.slots[5].u_slot.saved[2].expiry[31]$_DFF_P_ (chain 1, register 2034)

``make capture-views`` wrote release 1.3's views with the capture SDC at
each corner and read them back with sign-off's slacks (capture SS setup
2,633.07 ps and hold 25.69 ps, FF hold 5.58 ps, TT hold 12.53 ps).

Trial of the insertion
----------------------

Since nothing misses, the stage's insertion does not run on release 1.3.
It was tried in a flow variant of its own (``CAPTURE_CROSSING_MARGIN=40
make capture-run CAPTURE_VARIANT=capture_try NUM_CORES=4``), with 40 ps of
margin on the crossings and 3 ps on every other path. The first attempt
stopped with SIGABRT in the check session, because each timing search frees
the path ends of the one before and the branch search ran inside the loop
over them; it also took the margin in seconds where the timer reads ps. Both
were fixed before the stage ran on release 1.3.

The second attempt found 1,496 crossing paths under 40 ps at FF, 1,475
from the heads' acknowledgment FIFO entries to their ``tag`` registers and
21 from the core's fence indexes to head 2's ``held_index``, and planned
129 ``HB1xp67`` cells on their branches: in each case the input pin nearest
the endpoint that no path of the endpoint's own domain passes, with 820 to
1,012 ps of setup room through it at SS. They were placed on free
sites and routed with every other net held, 258 nets from a global route of
the nets without wires, 0 violations after the router's third pass. The
repair in three modes then found nothing to do, and the trial's database
kept 1.2's cells in place (0 removed, 0 moved). Timed with the flow's own
extraction:

.. list-table::
   :header-rows: 1

   * - Hold, worst
     - Release 1.2
     - Trial
   * - Head to core, SS / FF / TT
     - +91.2 / +31.0 / +52.4 ps
     - +104.1 / +38.8 / +61.9 ps
   * - Core to head, SS / FF / TT
     - +90.1 / +35.9 / +55.4 ps
     - +101.5 / +40.2 / +62.5 ps
   * - Within a domain, FF
     - +5.6 ps
     - +5.6 ps

The cells went where the crossings end (``runs/capture-1-trial.png``, added
cells in magenta, counted by the nearest unit): 35, 31, 3 and 34 by heads 0
to 3 and 26 in the core.
The trial database was not signed off.

What was not run
----------------

The release run of 1.3 (a fresh clone, an empty build folder, all three
configurations in one ``make signoff``), ``signoff run --release`` on the
three configurations and release 1.3's views in that clone were not run in
this run.

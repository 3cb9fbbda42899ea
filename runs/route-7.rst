route-7: shift trees under 350 ps
=================================

Route-7 is the third attempt at the shift-mode insertion that route-3 and
route-6 missed at SS (route-6: core tree 433 ps, heads 0 and 1 368 and
360 ps from ``clk_scan``). It was built from an empty build folder at 8
threads, with the ECO stage and the whole sign-off, on the commits that move
the scan clock pin and ``m_axi_wready`` and repair the ECO's routing
(``make place`` to ``make eco``, then ``signoff run --record`` and ``make
own-checks``). The flow was that of commit 4c409da; the release commit changes
only comments in ``flow/clock.tcl``.

Scan clock
----------

The budget came from route-6's own figures. In ``shift`` the core tree
reached 387 to 433 ps against 276 to 322 ps in ``func``, so the scan clock
could reach the core multiplexer at most 28 ps after ``clk_core`` does,
while heads 0 and 1 had about 165 ps of room. Route-6 fed all five
multiplexers from one trunk, 290 um long from a pin on the north edge, so
each branch carried the others' wire.

The scan pin now sits on the south edge beside ``clk_core``, and like
``clk_core`` it drives one ``BUFx12`` at the pin, whose net runs to the core
multiplexer. Both clocks reach the multiplexer over the same route. A
first version with three buffers on the pin slowed the scan edge by 10 ps,
so the edge lines start from the core line's net instead. Each edge gets a
line of two ``BUFx12f``, at the pin and at the south-west or south-east
corner, the second driving both of that edge's head multiplexers. At SS a
buffer stage costs about 30 ps and 100 um of M5 about 15 ps. A line of four
``BUFx12`` put head 0 at 353 ps in the tree-stage estimate, two ``BUFx12``
at 333 ps, and two ``BUFx12f`` at 320 ps.

.. list-table::
   :header-rows: 1

   * - Tree at SS
     - route-6, routed
     - route-7, after the tree
     - route-7, global route
     - route-7, routed
   * - ``clk_core`` (``func``)
     - 276 to 322 ps
     - 283 to 334 ps
     - 284 to 333 ps
     - 271 to 323 ps
   * - Core (``shift``)
     - 387 to 433 ps
     - 284 to 335 ps
     - 281 to 330 ps
     - 277 to 328 ps
   * - Heads 0 and 1 (``shift``)
     - up to 368 ps
     - up to 320 ps
     - up to 309 ps
     - up to 288 ps
   * - Heads 2 and 3 (``shift``)
     - up to 292 ps
     - up to 317 ps
     - up to 309 ps
     - up to 278 ps

The tree-stage figures use M5 resistance for clock wires, and the global
route figures route the clock nets alone as the flow does. Both came out 2 to
32 ps above the routed ones, so the estimate at the tree stage is a safe
bar. Skew stays at 52 ps or less in every tree, and every tree at FF stays
under 213 ps.

Write-data paths
----------------

Route-6 missed setup by 7.6 ps before its ECO on the paths from
``m_axi_wready`` into the write-data registers of the copy lanes. The pin
sat with the write side at the west end of the copy-buffer block, and its
load enable reached the 144 registers of each lane, the far ones under the
``hi`` pair about 100 um away. The pin now enters between the two pairs, so
both halves are half that distance away.

.. list-table::
   :header-rows: 1

   * - ``m_axi_wready`` paths, func SS
     - route-6
     - route-7
   * - Global route (estimate)
     - met at the 20 ps repair margin
     - +30.6 ps
   * - Routed, before the ECO
     - -7.6 ps
     - not among the worst endpoints (design +0.31 ps)
   * - Final database (sign-off's extraction)
     - +0.06 ps
     - +48.2 ps

Setup at SS was met before the ECO for the first time (+0.31 ps on the
ECO's own extraction). The ECO moved three cells to SLVT and ended at
+6.14 ps on the ``u_cmd.head`` to ``u_owner.bank_wdata`` paths.

ECO
---

The ECO stopped twice on this database before it passed:

* A Vt swap made inside the global router's incremental run had the
  swapped cell's nets routed again. ``place11623``, which drives 24 loads,
  went from 5 ps of slew margin to a 31 ps miss, and the next round's
  upsizing to ``BUFx24`` stopped the detailed router with ``DRT-0218`` on a
  neighbouring net. Swaps that keep the footprint now happen before the
  router starts tracking changes, and keep their wires.
* A scan flop (``u_config.window[2].base[12]``) drove three loads over a
  long wire, 6.7 ps over the slew limit at SS, and has no stronger variant.
  Such a net now gets a ``BUFx4`` beside its driver for all its loads.

The final ECO added one drive buffer and two delay cells, swapped two
drivers and three cells in Vt, and rerouted five nets (364 s).

Sign-off and own checks
-----------------------

``signoff run --record``: SIGNOFF PASS, 28 checks passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-6
     - route-7
   * - Setup at SS (func, shift)
     - +0.06 ps, +98.7 ps
     - +6.14 ps, +49.4 ps
   * - Hold at FF (func, shift)
     - +3.1 ps, +3.1 ps
     - +4.6 ps, +5.5 ps
   * - Worst slew at SS
     - passes
     - 305.4 ps (limit 320)
   * - Static IR drop
     - 2.32%
     - 2.32%
   * - Power, sustained workload
     - 126.6 mW
     - 126.6 mW
   * - Standard-cell area, placed cells
     - 8,969 um2, 57,921
     - 8,952 um2, 57,760
   * - Signal wire
     - 574 mm
     - 566 mm

The project's own checks all passed: scan shift, the reset X check, the
clock report (every tree in both modes at SS and FF), the area report
(57.9% utilization, 6.6% SLVT cells, hold cells 2.43% of standard-cell
area), the hold report and the floorplan check, whose new item holds
``clk_scan`` within 5 um of ``clk_core`` (0.10 um). Setup in ``shift`` fell
from +98.7 to +49.4 ps, and stays far above zero at 100 MHz.

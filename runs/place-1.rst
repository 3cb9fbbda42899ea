First placements
================

place-1
-------

The first full-size run through detailed placement (``make place``, 8
threads) gave a core of 218.6 x 156.1 um at 52.94% utilization on the
synthesized netlist, 20 legal macros in R0 or MY, eight scan chains of
2,191 to 2,192 core registers and 815 per head, and 1,044 synchronizer flops
left out of the chains (``make check-floorplan``, all checks passed).

Timing at SS with placement parasitics missed the 5% bar on ``clk_core``::

    worst slack max -95.39
    tns max -1314.79
    Startpoint: m_axi_awready (input port clocked by clk_core)
    Endpoint: u_copy.u_control.aw_page[13]$_SDFFE_PP0P_
                                       -95.387   slack (VIOLATED)

The heads met with more than 200 ps. The cause was in the copy engine's
RTL. ``m_axi_awready`` selected the next value of the burst counters
(``aw_count``, ``aw_page``) as well as the AW port registers, and those
counters sit far from the south edge. The 765 ps input budget leaves 376 ps,
which the ready fan-out alone has to use.

Fix: a ready input of an output channel now loads only that channel's port
registers and a one-bit taken flag. The next two bursts are staged ahead in
two registers, and the counters follow the taken flag one cycle later. The
same was done for ``m_axi_arready`` and ``m_axi_wready``. Throughput stayed
at 994 beats per 1,000 cycles on the bench's workload run.

place-2
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
   * - ``clk_core`` worst register path
     - -95 ps
     - -23 ps
   * - ``clk_core`` TNS
     - -1,315 ps
     - -232 ps
   * - Heads, worst
     - +216 ps
     - +3 ps (``clk_h1``)

The worst ``clk_core`` register path is now inside a slot
(``u_seq.slots[1].u_slot.state[4]`` to ``expiry_hit[1]``, -22.6 ps). The
flow's combined SDC leaves ``test_mode`` free, so it also times
``rst_core_n`` through the reset synchronizer's test bypass to the gated
ready outputs (-41.7 ps to ``m_axi_rready``). That path exists only with
``test_mode`` high and is cut by case analysis in the ``func`` mode
constraints. Both are inside the bar of -59 ps on ``clk_core`` and -62 ps on
the heads. Hold at FF is -12 ps before any hold repair.

place-3
-------

The RTL with the tag counter fix was placed again, with ``rst_core_n`` moved
from the north edge to the south edge beside ``clk_core``, because the core
reset gates the AXI4 valid and ready outputs through one AND gate each and its
pin on the north edge cost the -41.7 ps above.

.. list-table::
   :header-rows: 1

   * - Clock, setup at SS (ps)
     - place-2
     - place-3
   * - ``clk_core``
     - -41.7 (reset path), -22.6 (registers)
     - +16.2
   * - ``clk_h0``
     - +37.4
     - +0.2
   * - ``clk_h1``
     - +3.4
     - +40.0
   * - ``clk_h2``
     - +17.3
     - +102.0
   * - ``clk_h3``
     - +37.9
     - +74.6

The worst path is now the static configuration crossing from
``u_config.extent_shift_r`` in the core to head 0's lease-copy read enable,
bounded by ``set_max_delay`` at 1,176 ps (+0.2 ps). The heads' own lookup
paths keep about 246 ps. A register copy of the static configuration inside
each head would take the long wire off that path. The worst core register
path is a slot's expiry compare (+16.2 ps). Hold at FF is -12.4 ps before the
clock tree. The core is 219.1 x 156.6 um (52.99% at the start), global
placement overflow 0.0997 with 1.64% of tiles over, and the chains hold
2,226 to 2,227 core registers and 815 per head. The flow's synthesis counts
54,797 cells at 8 slots. By that count 6 slots (about 50,400 cells) would be
nearer 50,000 than 8. The slot count is settled at RTL freeze.

Not run yet: clock tree synthesis, global and detailed routing, the
sign-off timing with extracted parasitics.

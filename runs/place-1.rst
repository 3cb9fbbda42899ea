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

Not run yet: clock tree synthesis, global and detailed routing, the
sign-off timing with extracted parasitics.

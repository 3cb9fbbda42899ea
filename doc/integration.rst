Remap engine integration notes
==============================

The remap engine is hardened as one flat block, ``rme``, and placed in the
expander between the four host link layers, the fabric crossbar and the
fabric manager's mailbox. These notes list what chip integration must provide
and what it can rely on. Formats and behaviour at the ports are in the
Remap engine interface document, and budgets are derived in the Remap engine
specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Source
     - Notes
   * - ``clk_core``
     - 850 MHz
     - device PLL
     - Enters on the south edge beside the AXI4 pins
   * - ``clk_h0`` .. ``clk_h3``
     - 800 MHz
     - each host's link layer
     - Asynchronous to the core and to each other
   * - ``clk_scan``
     - 100 MHz
     - test pin
     - Drives every domain while ``test_mode`` is high

Every port budget counts from the mean clock arrival at the block's own
registers of that domain. The chip's clock distribution must therefore
deliver each neighbour's clock with the same latency as the block's
insertion delay, which stays under 350 ps at every corner. Insertion and skew
per domain are reported by the block's clock report and repeated in the
README's results table.

Resets
------

Each domain has its own active-low reset pin, asserted asynchronously and
released synchronously inside the block. A reset must be held low for at
least 20 ns. ``rst_core_n`` must also reset the AXI4 interconnect behind the
memory port, because the block forgets every burst in flight when the core is
reset. After a core reset the block clears its tables for about 300 core
cycles with ``cmd_in_ready`` low, and it answers the first packet after the
reset with ``RESET_DISCARD``, so the fabric manager should send a harmless
packet (``STATUS``) first.

Test
----

``test_mode`` high selects ``clk_scan`` for every domain and bypasses the
reset synchronizers, so the reset pins control the domains directly in scan.
``scan_en`` shifts the eight chains. Chains 0 to 3 belong to the core domain
and chain 4+N to head N; their ports sit on the north edge (core chains) and
on each head's edge (head chains). In functional mode both ``test_mode`` and
``scan_en`` must be tied low.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Input delay
     - Output delay
     - Clock
   * - Head N lookup, revocation, acknowledgment (``hN_``)
     - 500 ps
     - 500 ps
     - ``clk_hN``
   * - Command (``cmd_``)
     - 530 ps
     - 530 ps
     - ``clk_core``
   * - AXI4 memory (``m_axi_``)
     - 765 ps
     - 765 ps
     - ``clk_core``

Every input of a timed interface enters a register at the pin and every
output leaves a register, except that the ready input of each channel the
block drives (``m_axi_awready``, ``m_axi_wready``, ``m_axi_arready``,
``cmd_out_ready``, ``hN_rvk_ready``) also steers the load of that channel's
output registers within the same cycle. The drivers assumed outside are
``BUFx2_ASAP7_75t_R`` with 4 fF of load.

Floorplan and power
-------------------

Heads 0 and 1 sit on the west edge, heads 2 and 3 on the east, the AXI4 port
on the south and the command port on the north. Signals use M1 to M7. The
grid ends in a mesh on M8 and M9, which the chip's bump array feeds. Static
drop inside the block is held under 3% of the supply per rail, and the chip's
share of the drop comes on top of that.

Hand-off views
--------------

``make handoff`` writes the GDS, LEF, Liberty (slow and fast), the final and
the scan-inserted netlists, SPEF per corner and the SDC of each mode into
``build/handoff``. None of these are committed, because the Makefile
rebuilds them from the repository.

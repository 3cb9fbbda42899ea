First synthesis and slot count
==============================

The whole RTL was synthesized at full size with ``REMAP_SLOTS`` at 4, 8 and
16 to set the slot count, first by Yosys mapped to ASAP7 RVT at SS with the
hierarchy kept (to count cells by unit), then by the flow (``make synth``,
flat, LVT, RVT and SLVT).

.. list-table::
   :header-rows: 1

   * - ``REMAP_SLOTS``
     - Cells (hierarchical count)
   * - 4
     - 40,040
   * - 8
     - 48,889
   * - 16
     - 66,439

A slot costs about 2,200 cells over the whole block, against the plan's
1,400. The slot module alone is 1,603 cells (428 flops). The rest is its
fence channel on each head, its lease-store client and the decoder's extent
compares. At 8 slots the block is nearest 50,000 cells, so ``REMAP_SLOTS``
stays 8. By unit at 8 slots:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ``u_seq`` (959 plus eight slots)
     - 13,783
   * - ``u_leases``
     - 3,077
   * - ``u_cmd`` (with its 796-cell response path)
     - 3,032
   * - ``u_config``
     - 2,095
   * - ``u_time``
     - 1,017
   * - ``u_owner``
     - 729
   * - one ``u_headN`` (4,055 in a separate RVT map)
     - about 4,000
   * - ``u_copy`` (6,866 generic cells before mapping)
     - about 9,000

The flow's own synthesis reports::

       53977 1.79E+04 cells
       Chip area for module '\rme': 17850.810860
         of which used for sequential elements: 3820.776480 (21.40%)

That is 7,645 um2 of standard cells beside 10,206 um2 of macros (LEF
areas), which at 53% gives the outline that the floorplan script computes.

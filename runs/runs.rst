Runs
====

Every flow run that decided something, newest last. Slack is in ps at the
SS corner with 5% OCV and the specification's uncertainty, from estimated
placement parasitics. Hold is at FF before any hold repair. Overflow is the
global placer's routing estimate (GPL-0041), since no run has reached global
routing yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - `synth-1 <synth-1.rst>`_
     - synthesis
     -
     -
     -
     -
     -
     - 53,977 cells, 17,851 um2 with macros
   * - `place-1 <place-1.rst>`_
     - detailed placement
     - -95 (``clk_core``)
     - -1,315
     - not measured
     - 36.6 (1.15% of tiles)
     - not run
     - 56.8% utilization
   * - `place-2 <place-1.rst>`_
     - detailed placement
     - -23 (``clk_core``), +3 (heads)
     - -232
     - -12
     - 67.1 (1.57% of tiles)
     - not run
     - 57,277 cells placed, 56.2% utilization
   * - `place-3 <place-1.rst>`_
     - detailed placement
     - +16 (``clk_core``), +0.2 (``clk_h0``)
     - 0
     - -12
     - 1.64% of tiles
     - not run
     - 54,797 cells, 52.99% at the start, 56.7% placed

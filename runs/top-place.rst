Top placement
=============

The top was synthesized with the station read as a black box from its slow Liberty view, written from the placed station of run station-place-6, and placed on the die of 3,400.32 by 2,079.0 um with the four stations as macros. The first attempt stopped in synthesis, because the top's file list still held the station's RTL next to its Liberty view::

    ERROR: Module `tas_station' referenced in module `drumlin_tas' in cell `u_station3' does not have a parameter named 'link'.

The top's flow now reads only the files that the top itself uses. Run top-place-2 then placed cleanly.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells at synthesis, with four station instances
     - 14,185
   * - worst setup slack, core_clk, slow corner, ideal clocks
     - +0.442 ns (``u_axi_slave/request_address[1]`` to the clock-gate enable of ``u_regs`` offset 10)
   * - worst setup slack, rx_clk
     - +0.580 ns (a root gate's hold counter to ``scan_out[35]``)
   * - legalization, mean and largest move
     - 4.4 um, 259 um

The top's logic fills the east column, with some counters in the east ends of the channels between stations. What was not done: the timing inside the stations is not part of this figure, because the top is timed by the station's Liberty view; no flat timing was run; the four ``rx_clk`` root gates were left to the placer and sit together at the west edge instead of beside each station's link pins; no global route was run.

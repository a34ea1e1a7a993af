Station clock tree
==================

The station's ``core_clk`` tree from the routed database (station-eco-3) reaches its 2,901 register clock pins 2.49 ns after the pin on average, 2.30 to 2.84 ns at the slow corner with extracted wires. Every stage of the tree is an ``sg13g2_buf_16``. A register is reached through 15 to 20 stages: the pin's own wire, 12.6 buffers on average above its clock gate, the gate and 2.8 buffers below it. With the extracted wires the mean path splits as follows.

.. list-table::
   :header-rows: 1

   * - part of the path
     - stages
     - delay (ns)
   * - wire from the pin at the east edge to the root buffers, 1.36 mm west, without a repeater
     - 1
     - 0.26
   * - buffers above the gate: 7 levels of the root tree, then delay buffers from latency balancing
     - 12.6
     - 1.53
   * - wire between those buffers
     -
     - 0.10
   * - clock gate (``sg13g2_slgcp_1``)
     - 1
     - 0.20
   * - buffers and wire below the gate
     - 2.8
     - 0.40

Buffers are 1.9 ns of the 2.49 ns, and each adds 0.10 to 0.13 ns. The tree builder places a buffer every 100 um (``CTS_BUF_DISTANCE``), so the depth follows the spread of the sinks rather than their number. Link 0's crossing registers span 1.46 mm, and their gates' branches need 7 levels below the gate, which makes them the latest branches. Latency balancing then delays every other branch to match them (100 delay buffers on ``core_clk``). The ungated registers, spread over 2.6 mm, get a tree 11 levels deep. The tree step's own lines::

    [INFO CTS-0098] Clock net "core_clk"
    [INFO CTS-0099]  Sinks 98
    [INFO CTS-0102]  Path depth 7 - 7
    [INFO CTS-0098] Clock net "core_clk_regs"
    [INFO CTS-0102]  Path depth 11 - 11
    [INFO CTS-0098] Clock net "g_link\[0\].u_crossing\/aligned_clk"
    [INFO CTS-0101]  Average sink wire length 958.56 um
    [INFO CTS-0102]  Path depth 7 - 7
    [INFO CTS-0036]  inserted 100 delay buffers

Only the tree step was run again, from the placed database with the flow's own hooks, one thread each. The stock settings gave the same database as the flow's own tree, so the runs compare with it directly. Each run was judged with the flow's clock arrival report on estimated wires at the slow corner, with both corners for slack after the hook's repair. ``CTS_BUF_DISTANCE = 300`` removed 3 levels from the root tree and up to 4 below the gates, and every figure improved. At 500 um the mean stayed the same and 25 clock pins went over 150 ps of slew at the typical corner (6 at 300 um, 1 with the stock tree, all on estimated wires). Moving each gate to the center of its registers changed nothing, because the depth below a gate comes from the spread of its registers. A chain of buffers from the pin to the tree's root brought the gates' clock 0.23 ns earlier, but the tree builder then left the gates' output nets unbuffered for up to 0.8 mm (gate delay 0.63 ns) and added 152 delay buffers. Smaller ``sg13g2_buf_8`` buffers were slower. Clustering the gates by eight within 300 um gave a mean 0.05 ns lower, but a spread of 0.65 ns.

.. list-table::
   :header-rows: 1

   * - run
     - insertion min / mean / max (ns)
     - spread (ns)
     - clock buffers
     - hold buffers
     - setup / hold slack (ns)
   * - stock, 100 um
     - 2.54 / 2.79 / 3.09
     - 0.55
     - 1,564
     - 725
     - 0.080 / 0.055
   * - 200 um
     - 2.09 / 2.34 / 2.53
     - 0.44
     - 1,278
     - 621
     - 0.233 / 0.057
   * - 300 um
     - 1.90 / 2.18 / 2.37
     - 0.47
     - 1,241
     - 650
     - 0.260 / 0.057
   * - 500 um
     - 1.88 / 2.19 / 2.32
     - 0.44
     - 1,207
     - 644
     - 0.096 / 0.046
   * - gates at their registers' center
     - 2.53 / 2.80 / 3.09
     - 0.56
     - 1,563
     - 677
     - 0.087 / 0.051
   * - same, 300 um
     - 1.90 / 2.18 / 2.38
     - 0.48
     - 1,237
     - 663
     - 0.263 / 0.058
   * - ``sg13g2_buf_8`` only, 300 um
     - 2.05 / 2.29 / 2.47
     - 0.42
     - 1,245
     - 724
     - 0.257 / 0.066
   * - gates clustered by 8 within 300 um, 300 um
     - 1.84 / 2.13 / 2.49
     - 0.65
     - 1,212
     - 654
     - 0.217 / 0.056
   * - buffered pin trunk, 300 um
     - 2.55 / 2.76 / 2.98
     - 0.43
     - 1,304
     - 772
     - 0.079 / 0.061

Clock buffers count both clocks. The ``rx_clk`` tree also fell, from 1.33 to 1.25 ns. The 300 um tree was taken on through the flow's global route, where it stayed without overflow, the repair found no setup violation and added 54 hold buffers (58 with the stock tree). With global-route wires the insertion was 1.53 / 1.70 / 1.90 ns, against 2.17 / 2.34 / 2.67 ns for the stock tree on its own global route.

The change is ``export CTS_BUF_DISTANCE = 300`` in the clock tree settings of ``flow/tas_station/config.mk``. Detailed routing, extraction, sign-off and the top's tree were not run with it. The five clock pins of ``g_link[1].u_crossing`` at 155 to 159 ps of typical slew on estimated wires are unchecked against sign-off's 150 ps. So are the registers on port paths, which must stay within 300 ps of the mean arrival. The top's gain is also an estimate: with the station's pins reached about 0.6 ns sooner, the top's balancing chains would shorten by about 5 buffers.

Top with the repaired AXI slave
===============================

Runs top-axi-1 to top-axi-4 rebuilt the top from synthesis with the AXI slave's reset repair, on the
station's views of runs station-trunk-6 and station-trunk-7, at eleven threads (seven for top-axi-2). Each
run found one fault in the flow or the RTL, and the next carried its fix.

top-axi-1: trunk antenna after the diode
----------------------------------------

.. code-block:: text

   5_2_trunks        [INFO FLW-0082] 3 trunk nets over the antenna ratio; 3 diodes added
   5_2_trunks_final  [ERROR FLW-0081] 1 trunk nets over the antenna ratio: see 5_2_trunks_final_antennas.log
                     clknet_5_1_0_core_clk_regs, u_root_gate1/u_pending_sync/q$_DFF_PN0_/CLK
                     Cumulative area ratio:  505.20 / Required ratio:  200.00 (Cumulative area) (VIOLATED)

The first pass repaired the trunk at one register pin; routed to its diode, the trunk broke the ratio at
another pin of the same net. The trunk pass now repairs in two passes and stops on a third (commit 85e53df).

top-axi-2: the route stage on the top
-------------------------------------

The route stage alone, on top-axi-1's tree, with the patches held and the second repairing pass: the third
trunk pass found no trunk over the ratio, and three held-route rounds each ended with no router marker (67,
then 1, then 0 antenna nets repaired between them). The trunk report read 0.00 um. It checked the flow at
the top before the top was built again on station-trunk-7's views.

top-axi-3: supply bridges, the output gates and the response flops
------------------------------------------------------------------

.. code-block:: text

   [INFO FLW-0084] 2445 router patches on 386 trunk nets
   route rounds: markers 12220 ... 0; 1131 ... 0; 178 ... 0 (57, 3, 0 antenna nets)
   trunk layers: 386 trunk nets, 0 shapes and 0.00 um on Metal1, Metal2, Metal3 beyond a pin's via stack
   [WARNING PSM-0038] Unconnected shape on net VDD at (55.800um, 4.600um) - (58.000um, 12.600um), layer: TopMetal1.
   [ERROR PSM-0069] Check connectivity failed on VDD.

The station's supply bridges reach 8 um past each station's north and south edges to meet the top's channel
pieces; past the outermost stations nothing is there (8 shapes). A step in the fill stage now removes a
TopMetal1 supply shape no longer than a bridge that touches no other TopMetal1 shape or via of its net
(``flow/common/supply_stubs.tcl``, commit acf75c9); on a copy of this run's routed database it removed the 8,
and ``check_power_grid`` then found every shape on VDD and VSS connected. The final report passed with it.

The first ECO round then ended at setup -0.401 ns, at ``u_regs/response_data[17]$_SDFF_PP0_/D``: with no
reset on the response flops, synthesis had made the read value's zero default a synchronous reset gate in
front of them. Meanwhile CI's early sign-off failed ``sdc`` on the 16.3 ns bound that the gated outputs
needed (``set_max_delay: 16.3 (at most 8)``). The run was stopped, and the RTL gives the ports flop copies
with asynchronous clears and keeps the response flops' reset in functional mode (commit af576cd).

top-axi-4: the top on the repaired RTL
--------------------------------------

From synthesis at commit af576cd on station-trunk-7's views, at eleven threads:

.. code-block:: text

   [INFO FLW-0050] 35 delay buffers at the axi_clk root; axi_clk registers -0.077 ns ahead
   5_2_trunks        1 trunk net over the antenna ratio, 1 diode; again and final: 0
   5_2_route_0..2    [INFO FLW-0084] 2149 router patches on 323 trunk nets
                     router markers 11460 ... 0; 1145 ... 0; 183 ... 0 (70, 1, 0 antenna nets)
   trunk layers: 323 trunk nets, 0 shapes and 0.00 um on Metal1, Metal2, Metal3 beyond a pin's via stack
   [INFO FLW-0087] removed 8 TopMetal1 supply shapes joined to nothing
   ECO rounds (nets routed again; setup and hold on the ECO's own extraction)
     eco    55   +0.0609 ns  +0.0211 ns
     eco2    0   +0.0609 ns  +0.0211 ns
     eco3   34   +0.1481 ns  +0.0210 ns
     eco4   18   +0.1667 ns  +0.0211 ns

On the final layout (``make rule-reports``, ``gated_flops.tcl``, ``clock_arrivals.tcl``):

.. code-block:: text

   trunk layers: 323 trunk nets, 0 shapes and 0.00 um on Metal1, Metal2, Metal3 beyond a pin's via stack
   reserved tracks: 0 block shapes on Metal5 within 0.31 um of a reserved track
   padding: 0 of 3994 listed cells without one free site on each side
   drumlin_tas: 20499 of 20662 flops behind a clock gate, 99.2% (limit 90%)
   drumlin_tas core_clk   2371 clock pins (0 on SRAMs), insertion delay 3.973 ns, spread 0.333 ns (3.813 to 4.146)
   drumlin_tas axi_clk      75 clock pins (0 on SRAMs), insertion delay 4.245 ns, spread 0.030 ns (4.226 to 4.256)

.. list-table::
   :header-rows: 1

   * - figure
     - top-eco-14 (release 1.0.2's structure)
     - top-axi-4
   * - trunk wire on Metal1 to Metal3
     - 11,403 um
     - 0.00 um
   * - ``core_clk`` insertion at the top's registers
     - 5.02 ns
     - 3.973 ns
   * - ``axi_clk`` balance chain
     - 45 buffers
     - 35 buffers
   * - ECO report, setup and hold
     - +0.121 and +0.024 ns
     - +0.167 and +0.021 ns

Sign-off of top-axi-4
---------------------

The whole run on the final layout (``signoff run signoff/drumlin_tas.toml``) had passed ``slack`` (39 of 39),
``electrical``, ``sdc``, ``gatesim``, ``grid``, ``corners``, ``routing``, ``lvs`` and the function and structure checks when this
record was written, and had failed three:

.. code-block:: text

   FAIL  crossings    7 of 8 items passed, 155 s
           fail reset/core_rst_n: axi_rst_n to u_axi_slave.s_axi_arready: stage 1 of 2 (u_axi_slave.s_axi_arready)
           must feed one flip-flop of its own clock and nothing else, and feeds s_axi_arready, ...
   FAIL  clocks       20 of 22 items passed, 595 s
           fail slew/func/typ_1p20V_25C: 150.64 ps (at most 150), u_sector_sort/first[95]$_DFF_PN0_/CLK; 2 of 2478 pins over
   FAIL  ir           0 of 2 items passed, 700 s
           fail drop/VSS: 1.1376 % (at most 1), 13.7 mV at clkbuf_3_7_0_rx_clk_regs (18, 1323.39)
           fail drop/VDD: 1.9124 % (at most 1), 22.9 mV at u_root_gate0/place8308 (3.33, 1326.95)

``crossings`` took the AXI slave's port copies, which ``axi_rst_n`` clears directly, for reset synchronizers;
they have a listed scheme now, with its reason, and the check alone then passes (9 of 9). The clock slew is
0.64 ps over at two pins at the typical corner and needs the leaf buffer sized after the last ECO round. The
drop is worst in the west channel beside station 1, where the revised grid has no TopMetal1 column (the
earlier grid gave 0.77%). Both stand in ``signoff/pending``; neither has been worked on. ``drc`` and the
remaining checks were still running, and flat timing, the hand-off views and their checks were not run on
this layout.

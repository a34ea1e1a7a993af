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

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

top-axi-5: the fifth ECO round, whole supply pins and the west channel's feed points
-------------------------------------------------------------------------------------

Run top-axi-5 is one more ECO round on top-axi-4's final layout (commit 840f902, eleven threads, 22 min),
made for the two sign-off misses above. Both causes were read from the layout, not tuned for.

*Clock slew.* The three pins over the limit hang on one leaf, ``clknet_3_2_0_u_sector_sort/capture_clk_clone4``:
its ``sg13g2_buf_16`` stands at y = 669 um in the east column with four registers beside it and three about
700 um north (``u_sector_sort/first[95]``, ``second[73]``, ``first[103]``). The wire alone gave them 150.6, 150.5
and 148.8 ps at the typical corner and 0.188 ns at the slow corner; no other register clock pin of the top was
over 0.135 ns at the slow corner. The round (``flow/eco/top_eco5.tcl``) moves every register clock pin over
0.16 ns at the slow corner on its own extraction to a new buffer halfway between the leaf buffer and those pins:

.. code-block:: text

   [INFO FLW-0090] buffer sg13g2_buf_8 at (3150.78, 1016.17) um on clknet_3_2_0_u_sector_sort/capture_clk_clone4
                   for u_sector_sort/first[103], first[95], second[73] (slow-corner slews 0.1976 0.1996 0.1994 ns)
   [INFO FLW-0091] 1 clock leaves split for register clock pins over 0.16 ns at the slow corner
   [INFO FLW-0051] routing 2 nets again
   [INFO FLW-0057] ECO result at the slow corner: worst setup slack 0.1667 ns
   [INFO FLW-0057] ECO result at the fast corner: worst hold slack 0.0210 ns

*IR drop.* The drop of top-axi-4 was worst at x = 3 to 18 um, in the west channel beside the stations. That
channel has a TopMetal1 pair of its own, VSS at x = 8.16 um and VDD at 16.8 um, which the grid generator lays
there and the stripe plan does not give, and the feed-point generator had placed feed points only on the
plan's stripes; the channel's cells were fed through their rails from the next columns east. The same pair is
a supply pin in the top's abstract. A sign-off ``ir`` run on top-axi-4's layout with feed points added at the
pair's strap crossings read 0.134% on VDD and 0.111% on VSS (from 1.91% and 1.14%).

Reading the abstract for the feed points showed a fault of the hand-off: the top's abstract declared the
columns over the stations only in one channel (a piece 8 um high at y = 517.6 um), since over a station a
column is the top's copy of the station's pin and the pieces that join the copies, all plain wires. A chip
that feeds the block where its straps cross the declared pins would have fed those columns at one point
each. The round's result now declares each TopMetal1 column whole as a pin (``flow/common/supply_pins.tcl``;
45 VDD and 46 VSS columns), and ``flow/floorplan/power_sources.py`` reads the feed points from the
abstracts' supply pins: 630 on VDD and 644 on VSS at the top, the station's unchanged.

Sign-off of top-axi-5 (``signoff run signoff/drumlin_tas.toml``, 35 min with ``drc`` on four cores): every
check passed but ``record``, whose figures were those of release 1.0.2's top (top-eco-14) and were recorded
from this run (commit 92db2e4).

.. code-block:: text

   PASS  crossings    9 of 9 items passed
   PASS  drc          3 of 3 items passed, 2053 s
   PASS  slack        39 of 39 items passed     setup +0.164 ns (func, slow), hold +0.004 ns (func and shift, fast)
   PASS  clocks       22 of 22 items passed     worst clock-pin slew 104.06 ps at typical (u_sector_sort/first[40])
   PASS  ir           2 of 2 items passed       VDD 0.130%, VSS 0.108%
   FAIL  record       16 of 21 items passed     cell area, excepted endpoints, power, synthesized cells and wire
                                                 length against top-eco-14's record
   figures: power 93.65 mW, cells 350,357 um2, wire 1,330,310 um, core_clk latency 4.02 ns (slow)

The worst hold path runs from station 3's ``result_second[29]`` to ``u_sector_sort/second[29]`` at the fast
corner, timed through the station's Liberty view; flat timing across the boundary is in the next section.

After recording, a second whole run gave SIGNOFF PASS, 31 checks (runs/excerpts/signoff_drumlin_tas.txt),
with the same figures.

Flat timing, own checks and hand-off on top-axi-5
-------------------------------------------------

Run one by one on station-trunk-7 and top-axi-5 at commit 92db2e4 (runs/excerpts/own_checks.txt):

.. code-block:: text

   flat timing        PASS in both modes at three corners: functional setup +0.164 ns (slow), hold +0.029 ns
                      (fast, station 3's result_second[29] into u_sector_sort/second[29], which sign-off reads
                      at +0.004 ns through the station's view); shift-mode reset bound +0.722 ns
   scan shift         PASS, 36 chains after 1,698 cycles, and the station's 8 after 1,091
   gated flops        PASS, 97.4% and 99.2%
   clock arrivals     core_clk 3.973 ns at the top's registers, spread 0.376 ns
   idle power         PASS, 8.18% (7.89 mW against 96.56 mW)
   rule reports       trunk 0.00 um, reserved tracks and padding clean at both levels
   hand-off LEF       PASS, with the whole TopMetal1 supply pins
   hand-off views     FAIL: at the slow corner 15 out_* ports over 20 ps on setup (worst -20.3 ps at
                      out_first[23], view minus block) and scan_in[32], scan_in[33] at -20.1 and -20.2 ps
                      on hold; fast within 14 ps, typical within 17 ps

The view miss is uniform: at the slow corner every ``out_*`` port's clock-to-output in the view is 18.5 to
20.3 ps later than in the block, pessimistic for setup and optimistic by up to 18.5 ps for output hold. On
top-eco-14 the same check read at most 13 ps at every corner. Timed alone (``report_checks -to out_first[23]``
in the check's two sessions, slow corner): the driver of ``core_clk`` took 0.150 ns into the view's lumped
0.116 pF pin and 0.166 ns into the block's port net; the view's arc read 5.229 ns with the SDC's derates and
the block's path from the port 5.193 ns, so the arrival was 5.379 against 5.359 ns. Why the arc is 36 ps
longer was not found; the miss is listed in the README.

top-axi-6: the top on the handshake change
------------------------------------------

From synthesis at commit 1c75607 (the AXI slave's handshake on its ready copies) on station-trunk-7's views,
at eight threads, started 00:17. Three earlier starts were stopped within twenty minutes, at the tree, in
routing and in synthesis, when review changed the RTL (design review AX-15 and AX-16).

.. code-block:: text

   [INFO FLW-0050] 35 delay buffers at the axi_clk root; axi_clk registers -0.108 ns ahead
   5_2_trunks        1 trunk net over the antenna ratio, 1 diode
   5_2_route_0..3    [INFO FLW-0084] 2141 router patches on 324 trunk nets; 0 router markers at the end of each
   trunk layers: 324 trunk nets, 0 shapes and 0.00 um on Metal1, Metal2, Metal3 beyond a pin's via stack
   [INFO FLW-0087] removed 8 TopMetal1 supply shapes joined to nothing
   ECO rounds (nets routed again; setup and hold on the ECO's own extraction)
     eco   147   -0.0825 ns  +0.0195 ns   u_regs/g_offset[0].offset_word[1]
     eco2   15   -0.0967 ns  +0.0227 ns
     eco3   43   +0.1266 ns  +0.0226 ns
     eco4   18   -0.0446 ns  +0.0227 ns   u_regs/g_offset[0].offset_word[1], [6]
     eco5   14   +0.1092 ns  -0.0088 ns   hold: u_sector_sort/second[121]
     eco6   13   +0.1532 ns  +0.0227 ns

The rounds did not settle as top-axi-4's did (+0.061, +0.061, +0.148, +0.167 ns). The path that the fourth
round left short runs from ``u_axi_slave/request_address[0]`` into the ``OFFSET[0]`` word, where one
``sg13g2_a21oi_1`` (``u_regs/_11892_``) drives 0.089 pF at a 1.16 ns slew after that round's rerouting; the
third round's extraction had timed the same endpoint at 0.127 ns or more through other cells. The fifth round
split two clock leaves (six and one register clock pins over 0.16 ns at the slow corner) and resized four
cells (+0.165 ns on its estimate, +0.1092 ns once routed and extracted). Its split put
``u_sector_sort/second[121]`` behind ``eco_clock_buffer_0``, which the round's hold repair judged by
wire-load models; extracted, that register's clock came later and the path from station 0's
``result_second[16]`` missed hold by 0.0088 ns at the fast corner.

Every round's own report also listed ``clkbuf_3_1_0_u_sector_sort/capture_clk_clone3`` at nine loads against
the kit's fanout limit of 8 (seven registers and two antenna diodes that the base route's antenna repair put on
its net), which sign-off's electrical check reads. The sixth round (``flow/eco/top_eco6.tcl``) gives
``u_sector_sort/first[17]`` to the sibling leaf ``clkbuf_3_0_0`` (same master and input net, 18.5 um away),
routes both clock nets again, and runs the third round's repair on the fifth round's extraction, which now
holds the split leaf's wire: one hold buffer and three resized cells. Its own report has no fanout, slew or
capacitance violation.

Slow global-route starts. From the fourth round's detailed routing on, every start of global routing spent
20 minutes or more in the router's pin setup (``grt::GlobalRouter::computePinPositionOnGrid`` in the
process's stack): about 20 minutes in the fourth round's antenna repair, 27 in the fifth round's incremental
start, and over 80 in the antenna repair of the fifth round's first held route, which the end of the
machine's session stopped. Bisection placed it at the fourth round's detailed routing (93, 96 and 102 s on the
round's earlier steps); moving the port buffers or removing the wires of the port nets did not change it. The
cause is in the database: each detailed route writes every port pin's access points back on top of those that
it read, so each of the 1,000 port pins with a point held one distinct point in 78 copies after the base route,
318 after the first round's routing, and 40,834 after the fourth's; the database grew from 41 MB to 2.2 GB
over the rounds (release 1.1's from 39 to 332 MB), and the router's pin setup reads every copy. The fifth
and sixth rounds now read each database without the copies (``flow/eco/port_access_points.tcl``, commit
4c1a868): 40,834,228 copies removed on reading the fourth round's result, and the fifth round ran from
reading to routing in 10 minutes, its whole stage with report and GDS in about 30. The base route and the first four rounds still
write the copies; they cost time only, since each pin keeps the one point that it had.


Sign-off and the project's own checks on top-axi-6 (``signoff run`` at seven threads, station-trunk-7's sign-off
results beside it):

.. code-block:: text

   first run   SIGNOFF FAIL: crossings 8 of 9 (the entry for axi_rst_n still named s_axi_arready and
               s_axi_awready, which the ready copies' new reset no longer reaches; mended in cc66156,
               'signoff run --only crossings' then passed) and record (figures of top-axi-5)
   second run  SIGNOFF PASS drumlin_tas: 31 passed; not applicable: frozen, rebuilt, faults
               setup +0.13634 ns  u_axi_slave/request_address[0] -> u_regs/response_data[5] (func, slow)
               hold  +0.000771 ns u_station3/result_first[7] -> u_sector_sort/first[7] (fast, station view)
               ir drop VDD 0.21567 %, VSS 0.10192 %; clock-pin slew 142.42 ps (typ, u_sector_sort/first[47])
               mutants 26 of 30, control 17 of 20; power 93.75 mW (typ, workload)
   flat timing PASS  func slow setup +0.136, func fast hold +0.036 (the same boundary path),
                     shift slow setup +0.581 on core_rst_n into station 0's pop gate
   hand-off    view check PASS, 962 ports a corner, 0 over 0.020 ns, worst 0.012 ns (scan_in[16], slow setup);
               LEF check PASS
   scan PASS (36 chains); gated flops 99.2% PASS; utilization 42.1% PASS; power idle 8.23% PASS;
   clock arrivals: core_clk 3.915 ns at the top's registers, axi_clk 4.222 ns, rx_clk 2.205 ns

The flow's own final report of the sixth round read the same hold endpoint at +0.0227 ns and the setup
endpoint ``u_regs/response_data[5]`` at +0.1550 ns: sign-off reads 22 ps and 19 ps less. The worst clock-pin
slew is on a register behind the fifth round's split buffer; release 1.1's top had 104 ps.

Top on the station with a diode at every SRAM pin
=================================================

Run top-antenna-1 built the top from synthesis on the views of run station-antenna-1, with the flow of commit
1236676 at eight threads (``NUM_CORES = 8``) in an empty build folder, and its sixth ECO round with the flow of
commit 688980e. Before global routing the top places a diode beside each input pin of the four stations and
beside each gate that a station output drives (``flow/common/block_antennas.tcl``, the same script as the
station's). Views, synthesis and the base route took 45 minutes, the six ECO rounds about 20 minutes each.

.. code-block:: text

   [INFO FLW-0044] placed 1445 diodes at the pins of 4 block instances
   5_2_trunks         router markers 1654, 5, 2, 0; ANT-0002 Found 1 net violations
   5_2_trunks_again   router markers 181, 176, 176, 0; 1 net violation
   5_2_trunks_final   router markers 133, 132, 132, 0; 0 net violations
   5_2_route_0        router markers 11159, 5705, 5207, 86, 0; ANT-0002 Found 67 net violations; FLW-0047 4 diodes
   5_2_route_1        router markers 1173, 328, 294, 0; 2 net violations; FLW-0047 1 diode
   5_2_route_2        router markers 209, 162, 162, 1, 0; 0 net violations
   trunk layers: 327 trunk nets, 0 shapes and 0.00 um on Metal1, Metal2, Metal3 beyond a pin's via stack

   round  worst setup  worst hold  (each round's own extraction and final report)
   eco    -0.1045 ns   +0.0211 ns  29 nets routed again
   eco2   +0.0542 ns   +0.0211 ns  16 nets
   eco3   +0.1510 ns   +0.0220 ns  36 nets
   eco4   +0.1485 ns   +0.0180 ns  22 nets; a buffer beside each of scan_in[0] to scan_in[7]
   eco5   +0.1404 ns   +0.0206 ns  10 nets; 3 clock leaves split (registers at 0.183 to 0.186 ns of slew, slow corner)
   eco6   +0.1618 ns   +0.0206 ns  2 nets; no clock leaf over the fanout limit

Round 6 first stopped on ``clknet_5_15__leaf_core_clk_regs`` (FLW-0098): three registers, a clock-load
inverter and nine antenna diodes, which it had counted as 13 loads against the limit of 8 with only three
registers to move. Sign-off's electrical check counts diodes as capacitance and not as fanout, so the round
now counts loads that way (commit 688980e) and found no leaf over the limit. From the fifth round on, the
port pins' access points held no copies (``FLW-0095 0 copies of 1000 removed``).

GDS antenna check
-----------------

On the base route's GDS (before the ECO rounds), ``flow/reports/antenna/antenna_check.sh`` with the four
stations and their SRAMs merged in passed in 918 s at four threads: 28 markers, all between the limit and
220. They are three gates: ``u_root_gate0/u_rx_reset/stage2`` (an ``sg13g2_sdfrbpq_1``) at 200.9 on Metal2,
``place8070`` (``sg13g2_buf_2``) at 200.1 on Metal4, and inside the station's cell the clock gate
``u_sort/g_transport[0].u_data_gate/u_gate_clone1`` at 200.4, as in the station's own check.

On the final GDS (eco6), ``make antenna-check-top`` passed in 1,173 s at four threads with the same three
gates standing and no marker over 220 (runs/excerpts/antenna_drumlin_tas.txt).

Sign-off and own checks
-----------------------

``signoff run signoff/drumlin_tas.toml --record`` (runs/excerpts/signoff_drumlin_tas.txt): **SIGNOFF OPEN**,
29 checks pass and ``levels`` is open because the station's report is OPEN. Setup +0.142 ns
(``u_axi_slave/request_address[0]`` into ``u_regs/g_counter[35].low[5]``), hold +0.0054 ns (fast corner,
``u_station3/result_first[17]`` into ``u_sector_sort/first[17]``, through the station's view), static drop
0.109% on VDD and 0.105% on VSS, worst clock-pin slew 95.3 ps (typical), 93.83 mW, 20,405 placed cells;
drc, lvs, routing, electrical and clocks pass. The sixth round's own report read +0.1638 ns and +0.0244 ns
on those two endpoints, 22 and 19 ps above sign-off.

The targets of ``make own-checks`` pass (runs/excerpts/own_checks.txt): flat timing (functional hold +0.035
ns, +0.041 ns on the boundary path above, shift-mode reset bound +1.117 ns), scan shift on all 36 chains,
gated flops 99.2%, start utilization 42.2%, ``core_clk`` insertion 4.036 ns, idle power 8.26%, the hand-off
view check (worst 12 ps, ``scan_in[20]``) and the LEF check.

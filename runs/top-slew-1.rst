Top on the station with the slew repair
=======================================

Run top-slew-1 built the top from synthesis on the views of run station-slew-1, with the flow of commit
f5236e3 at eight threads (``NUM_CORES = 8``): the same flow as run top-antenna-1 but for the ECO's slew
repair and its final check (``flow/eco/eco.tcl``), which every one of the six ECO rounds sources. The
opening comment of ``flow/common/block_antennas.tcl`` was corrected after the run (f9342ca); nothing else in
the flow differs from what built it. Views, synthesis and the base route took 46 minutes (04:56 to 05:42),
the six ECO rounds 2 hours 27 minutes.

.. code-block:: text

   [INFO FLW-0044] placed 1445 diodes at the pins of 4 block instances
   5_2_trunks         router markers 1927, 4, 2, 0; ANT-0002 Found 1 net violations
   5_2_trunks_again   router markers 169, 162, 162, 0; 0 net violations
   5_2_trunks_final   router markers 123, 123, 123, 0; 0 net violations
   5_2_route_0        router markers 11730, 5763, 5583, 163, 0; ANT-0002 Found 53 net violations; FLW-0047 4 diodes
   5_2_route_1        router markers 958, 302, 280, 4, 0; 0 net violations
   trunk layers: 375 trunk nets, 0 shapes and 0.00 um on Metal1, Metal2, Metal3 beyond a pin's via stack

   round  worst setup  worst hold  (each round's own extraction and final report)
   eco    +0.0135 ns   +0.0282 ns  1 output over 90% of its capacitance limit; 0 nets over 90% of the slew limit; 44 nets routed again
   eco2   +0.0510 ns   +0.0282 ns  2 outputs over 90% of their capacitance limit; 8 nets
   eco3   +0.1535 ns   +0.0269 ns  38 nets
   eco4   +0.1252 ns   +0.0267 ns  16 nets; a buffer beside each of scan_in[0] to scan_in[7]
   eco5   +0.1784 ns   +0.0270 ns  8 nets; 2 clock leaves split (registers at 0.163 to 0.165 ns of slew, slow corner);
                                   635,170 copies of the port pins' access points removed (636,170 read)
   eco6   +0.1787 ns   +0.0270 ns  no clock leaf over the fanout limit; 0 nets routed again

No round found a pin over 90% of the kit's slew limit, and no final report listed a pin over its slew or
capacitance limit. The sixth round changed nothing on this layout.

Sign-off
--------

``signoff run signoff/drumlin_tas.toml --record -j 7`` (runs/excerpts/signoff_drumlin_tas.txt): **SIGNOFF
PASS**, 30 checks, ``levels`` passing on the station's SIGNOFF PASS (run station-slew-1). Setup +0.158 ns
(``u_axi_slave/request_valid`` into ``u_regs/g_counter[19].low[3]``), hold +0.0298 ns (fast corner,
``u_station3/result_second[6]`` into ``u_sector_sort/second[6]``, through the station's view), static drop
0.142% on VDD and 0.093% on VSS, worst clock-pin slew 119.93 ps (typical), no pin over its slew, capacitance
or fanout limit (worst slew 1.924 ns against 2.507 ns), 94.91 mW, 20,462 placed cells; drc (ended 2,245 s into the run), lvs
and routing clean. The sixth round's own report read +0.1787 ns and +0.0390 ns on those two endpoints, 20.7
and 9 ps above sign-off.

Own checks
----------

- ``make antenna-check-top`` on the final GDS with the stations and SRAMs merged in: **PASS** in 27 minutes at
  four threads (runs/excerpts/antenna_drumlin_tas.txt). The only gate between the limit and 220 is the
  station's clock gate at 200.4; no gate of the top's own stands.
- ``make rule-reports-top``: **FAIL**. The trunk report finds 39 shapes and 143.04 um on Metal2 and Metal3
  beyond a pin's via stack: 37 shapes (21 on Metal3) on ``u_timer/eco_clock_net_1_8717``, the clock leaf that
  the fifth round split off ``clknet_5_4_0_core_clk_regs`` for four ``u_timer`` registers, and two short Metal3
  shapes on ``clknet_5_4_0_core_clk_regs``. The route stage's result had none; the ECO rounds route the nets
  that they add to a clock tree as ordinary nets and do not run the trunk report. Reserved tracks and
  padding pass (0 of 3,994 cells unpadded).
- Flat timing: **PASS**; functional setup +0.158 ns, hold +0.033 ns (top-level path
  ``u_sector_sort/first[105]`` into ``u_timer/timer_release[2]``), +0.055 ns on the boundary path that
  sign-off reads at +0.0298 ns; shift mode setup +1.245 ns.
- Scan shift on all 36 chains, gated flops 99.2%, start utilization 42.1%, ``core_clk`` insertion 4.109 ns
  (stations' pins at 1.896 to 2.175 ns): **PASS**.
- Hand-off views and LEF (``make handoff-check``): **PASS**; worst port 14 ps (``scan_in[18]``, slow corner).
- Reset runs on the final netlists (``tests/resets/run.sh netlist``, four at a time): ``reset_bus``,
  ``reset_fifo``, ``reset_ports``, ``reset_start`` and ``reset_wake`` pass (388 to 1,268 s).

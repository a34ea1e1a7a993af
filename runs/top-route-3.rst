Top route with split counters, and the top ECO in two rounds
============================================================

Run top-route-3 rebuilt the top from synthesis on the station of run station-eco-4 (the station's ECO rerun with the incremental global route started before its repairs; its whole sign-off ends in SIGNOFF PASS, 30 checks, setup +0.164 ns and hold +0.046 ns). The register block's event counters are split into two 16-bit halves with a registered carry (commit a6c8468), because sign-off had found the 32-bit carry and saturation chain of ``g_counter[8]`` 0.695 ns short of setup on top-route-2. A k-induction proof (``tests/formal/counter_split.sby``) shows the split counter equal to the 32-bit one in every cycle, and the bench and mutants pass unchanged.

At global route, before repair, the worst path was -0.945 ns on ``u_regs/g_offset[1].offset_word[1]``, and a counter half (``g_counter[22].low[12]``) stood at -0.33 ns partway through repair. Repair ended at +0.018 ns with no overflow (Metal2 41.5%, Metal3 30.1%, Metal4 33.9%, Metal5 3.6%). The tree step added 402 hold buffers. The detailed router ended with no violation after 19 min 52 s on eight threads (162,475 vias).

Timer correlation
-----------------

On top-route-2, one path (``g_counter[8].count[1]`` to ``count[3]``) was compared stage by stage between the flow's timer and sign-off: every cell and net delay, the clock tree on both sides, the uncertainty, the library setup time and the pessimism removal agree within the report's rounding. The constraints read, the 5% derates and the station's slow view are the same in both. The gap of 0.44 ns seen in runs top-eco-2 and top-eco-3 came from the nets that repair makes after the SPEF is read, which the flow times by wire-load models (``EST-0027``). The ECO now ends with a report a corner a session, on its own fresh extraction of its result and with sign-off's functional mode (``eco_final_slow.rpt`` and ``eco_final_fast.rpt``). On the first round's layout it agrees with sign-off within 9 ps on the ten worst setup paths and within 17 ps on the ten worst hold paths:

.. code-block:: text

   endpoint                                                         flow  signoff    diff
   u_regs/g_offset[1].offset_word[0]$_DFFE_PN0P_/D               -0.2793  -0.2712   -8.1ps
   u_regs/g_offset[1].offset_word[1]$_DFFE_PN0P_/D               -0.2673  -0.2596   -7.7ps
   u_regs/g_offset[2].offset_word[4]$_DFFE_PN0P_/D               -0.2453  -0.2378   -7.5ps
   u_regs/g_offset[2].offset_word[1]$_DFFE_PN0P_/D               -0.2401  -0.2324   -7.7ps
   u_regs/g_offset[1].offset_word[4]$_DFFE_PN0P_/D               -0.2097  -0.2019   -7.8ps
   u_regs/g_offset[2].offset_word[0]$_DFFE_PN0P_/D               -0.1972  -0.1886   -8.6ps
   u_regs/g_offset[1].offset_word[3]$_DFFE_PN0P_/D               -0.1960  -0.1881   -7.9ps
   u_regs/g_offset[2].offset_word[3]$_DFFE_PN0P_/D               -0.1903  -0.1827   -7.6ps
   u_regs/g_offset[2].offset_word[6]$_DFFE_PN0P_/D               -0.1464  -0.1397   -6.7ps
   u_regs/latency[6]$_DFFE_PN0P_/D                               -0.1406  -0.1351   -5.5ps
   
   hold endpoint (fast)                                             flow  signoff    diff
   u_sector_sort/first[117]$_DFF_PN0_/D                           0.0253   0.0114  +13.9ps
   u_sector_sort/first[130]$_DFF_PN0_/D                           0.0339   0.0225  +11.4ps
   u_sector_sort/first[137]$_DFF_PN0_/D                           0.0377   0.0249  +12.8ps
   u_sector_sort/first[128]$_DFF_PN0_/D                           0.0446   0.0301  +14.5ps
   u_sector_sort/second[112]$_DFF_PN0_/D                          0.0541   0.0413  +12.8ps
   u_sector_sort/second[114]$_DFF_PN0_/D                          0.0545    0.042  +12.5ps
   u_sector_sort/first[138]$_DFF_PN0_/D                           0.0602   0.0475  +12.7ps
   u_axi_slave/s_axi_rdata[2]$_DFF_PN0_/D                         0.0616   0.0587   +2.9ps
   u_sector_sort/first[12]$_DFF_PN0_/D                            0.0617   0.0451  +16.6ps
   u_sector_sort/second[15]$_DFF_PN0_/D                           0.0629   0.0471  +15.8ps

Top ECO
-------

The top's final layout is the third round of its ECO stage (``make top-final``, variants eco, eco2 and eco3). In every round the incremental global route now starts before the first repair, and the stage fails when a signal net is left without wire. No round left a net open, and setup repair ran to its end in every round, so the signal 11 of runs top-eco-4 to top-eco-6 was not met again. Its cause was not found.

.. list-table::
   :header-rows: 1

   * - round
     - change
     - ECO's final report
     - sign-off
   * - top-eco-8 (eco)
     - the station's script, with the incremental route started first
     - setup -0.279 ns, hold +0.025 ns
     - setup -0.271 ns on five offset register inputs (46 endpoints); hold +0.011 ns; antenna failed on ``u_regs/net7519`` (ratio 326 on Metal4, against 200); capacitance failed on ``place7880`` (319 fF) and ``place7877`` (310 fF) against 300 fF; DRC and LVS clean
   * - top-eco-9 (eco2)
     - a second round on the first's result, with antenna repair after the detailed route and the flow's diode legalization
     - setup -0.028 ns, hold +0.025 ns
     - setup -0.001 ns on one endpoint; antenna clean; the same two capacitance misses (the run was stopped before DRC)
   * - top-eco-10 (eco3)
     - a third round, which sets a buffer one size up where its extracted load is over its limit, and repairs setup to 0.15 ns
     - setup +0.152 ns, hold +0.025 ns
     - setup +0.159 ns on ``u_regs/response_data[22]``, hold +0.011 ns at the fast corner on ``u_sector_sort/first[117]``; every design check passes (below)

The first round's setup repair read +0.024 ns and the second's +0.051 ns, against -0.279 and -0.028 ns once extracted. The gap is the nets that repair made or whose cells it resized, which it timed by wire-load models, and the rerouting of the repaired nets and the new antenna diodes. The two buffers that missed their capacitance limit drive the stations' ``timer_release`` inputs, and repair_design had passed them on the same models. Each round costs about 15 minutes on eight threads, most of it in the detailed route.

Sign-off
--------

The first whole sign-off run on round 3 passed 29 checks, DRC (1,174 s), LVS, antennas, electrical, IR (0.77%) and levels among them, and failed only two project checks. Slack failed because the pending list still held the top's slack row, under which nothing failed. Record failed because ``runs/signoff.csv`` still held top-route-2's figures. The row was removed, the record rewritten from that run's ``report.json`` by ``flow/reports/record_figures.py``, and the whole run repeated. It ends in SIGNOFF PASS, 31 checks (runs/excerpts/signoff_drumlin_tas.txt).

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-2
     - top-route-3
   * - setup, slow corner
     - -0.695 ns (38 endpoints)
     - +0.159 ns
   * - hold, fast corner
     - -0.007 ns (1 endpoint)
     - +0.011 ns
   * - cells other than fill
     - 19,716
     - 22,163
   * - cell area
     - 344,872 um2
     - 370,524 um2
   * - wire
     - 1,334,300 um
     - 1,362,972 um
   * - power
     - 109 mW
     - 109.27 mW
   * - IR drop
     - 0.69% VDD, 0.60% VSS
     - 0.77%
   * - clock-trunk wire on Metal1 to Metal3
     - 11,060 um
     - 11,430 um

Own checks on these layouts (``make -k own-checks`` after ``make handoff``): scan shift passes through all 36 chains; 99.2% of flops are behind clock gates (93.6% of the top's own); start utilization is 44.2% of the rows east of the stations. Flat timing fails: functional setup is met (+0.087 ns), but hold misses by 0.248 ns at the slow corner, 0.218 ns at the fast corner and 0.203 ns at the typical corner, all across the station boundary from ``u_station0/g_link[1].u_ring/event_late`` into ``u_regs/g_counter[33].u_gate``, and recovery misses by 0.030 ns in shift mode from ``core_rst_n`` into a station flop. The station's timing view gives the launching arc 0.1 to 0.4 ns later than the station's netlist, so the top's hold repair, which runs on the views, does not see these paths. The reset runner's netlist list was not run on these layouts.

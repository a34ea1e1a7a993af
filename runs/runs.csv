run,date,commit,level,stage,wns_core_ns,wns_rx_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
synth-depth,2026-12-23,64ce4ec,tas_station,synthesis,,,,,,,1040083,25213,RING_DEPTH 256; area includes four SRAMs
synth-depth,2026-12-23,64ce4ec,tas_station,synthesis,,,,,,,968283,20272,RING_DEPTH 160 in a scratch copy of the package; area includes four SRAMs
station-place-1,2026-12-23,8df6b18,tas_station,global placement,,,,,,,,,GPL-0304 divergence; the write-path region held no instances (escaped names)
station-place-2,2026-12-23,8df6b18,tas_station,detailed placement,,,,,,,,,DPL crash in checkPadding on the write-path group
station-place-3,2026-12-23,8df6b18,tas_station,placement,-4.070,,-630.73,,,,,,before setup repair; -0.01 after repair_design and repair_timing in a separate session
station-place-4,2026-12-23,bfc0ca1,tas_station,placement,-7.739,,-102.55,,,,,,routability loop diverged at overflow 0.19; detailed placement displaced cells 23.8 um on average
station-place-5,2026-12-23,bfc0ca1,tas_station,placement,-8.09,,,,,,,,routability loop off; fenced write-path cells spread over SRAM 0 and legalization moved them 33.9 um on average
station-place-6,2026-12-23,bfc0ca1,tas_station,placement,0.403,1.352,0.00,,,,,26446,no fence; utilization 52.9% of 0.892 mm2; write path 68.5% in its planned area; legalization 3.2 um on average
top-place-2,2026-12-23,d377574,drumlin_tas,placement,0.442,0.580,0.00,,,,,,stations as hardened macros from station-place-6 views; legalization 4.4 um on average; 14185 cells at synthesis with four station instances
station-route-1,2026-12-23,1eeaeb3,tas_station,global route,-0.673,,-1.0,0.030,0,,,,after the flow's tree and repair; worst path ends at scan_out[3] (output budget 4.0 ns); 1364 hold buffers; Metal3 63% and Metal5 44% used
station-droute-1,2026-12-23,320c469,tas_station,detailed route,,,,,,0,,,router violations 0; 1918871 um of wire and 213312 vias in 20 min on 8 threads; reserved-track report clean; trunk report 9569 um on Metal1 to Metal3; padding report 10 misses
station-route-2,2026-12-23,a2f3db9,tas_station,global route,,,0.00,0.030,0,,,,budgets after the tree: no setup violation; 473 hold buffers after the tree and 37 after global route; 46 jumpers and 18 diodes legalized with padding
station-droute-2,2026-12-23,a2f3db9,tas_station,detailed route,,,,,,0,,,1878521 um and 207707 vias in 28 min on 8 threads; reserved tracks clean; trunk report 9798 um; padding 6 misses from the router's diodes
station-trunk-guides,2026-12-23,a2f3db9,tas_station,detailed route,,,,,,,,,guides of trunk nets cut to the pin on Metal1 to Metal3 on a copy; the router stopped with DRT-0218 and DRT-0229
top-cts-1,2026-12-23,a2f3db9,drumlin_tas,clock tree,-6.94,,,,,,,,station trunks unbuffered; 406 delay buffers; core_clk latency 2.64 to 8.28 ns; repair stopped by hand
top-cts-2,2026-12-23,ea16d03,drumlin_tas,clock tree,-3.10,-0.66,,,,,,,station trunks buffered every 250 um; 189 delay buffers; latency 1.03 to 4.45 ns; before repair; repair stopped by hand
station-route-3,2026-12-24,f6a53b5,tas_station,GDS,,,0.00,,0,81,,,scan port buffers and 20% repair margins; 725 hold buffers after the tree; no overflow; router clean in 32 min; signoff: 25 checks pass; DRC 81 markers at SRAM 0's west edge; 2 SRAM input slews
station-eco-1,2026-12-24,,tas_station,GDS,,,,,,,,,rows cut 4.8 um from SRAM side edges; 2 buffers and 1 hold buffer; 44 nets routed again with no router violation; padding report clean
top-route-1,2026-12-24,,drumlin_tas,GDS,-1.194,,-8.756,-0.086,0,,,,station trunks buffered; 45 axi_clk root buffers; soft blockages in station channels; router clean; 648 supply bridges added after routing; signoff slack misses on clock-gate enables and station-to-sorter hold; LVS clean; scan 36 chains pass
station-eco-2,2026-12-24,ca60e09,tas_station,GDS,,,,,,,,,SRAM input buffers on extracted slew; setup repair with the kit's wire values loaded made repair_design split nets by length on wire-load models; signoff electrical 1 SRAM input at 0.653 ns; stopped before the whole run
station-eco-3,2026-12-24,e04e6c1,tas_station,GDS,,,,0.000,0,0,559650,29030,8 SRAM input buffers; 1 resize; 1 hold buffer; router clean; whole signoff SIGNOFF PASS (28 checks)
top-route-2,2026-12-24,e04e6c1,drumlin_tas,GDS,-0.695,,-16.45,-0.007,0,0,344872,19716,rows 4.8 um from the stations; register block change; 785 hold buffers after the tree; global route flow WNS -0.388 on scan_out[35]; detailed route clean in 31 min; whole signoff SIGNOFF OPEN (29 pass; slack open; DRC and LVS clean); final layout of the top
top-eco-1,2026-12-24,e04e6c1,drumlin_tas,GDS,-0.464,,,0.010,0,,,,ECO with the station's script: 3 fanout buffers of single strength on wire-load models; 13 resizes; 3 hold buffers; signoff slack on the read path
top-eco-2,2026-12-24,e04e6c1,drumlin_tas,GDS,-0.371,,-7.499,0.010,0,,,,repair_design buffers set to sg13g2_buf_8; setup miss left on a counter's carry chain (29 endpoints)
top-eco-3,2026-12-24,e04e6c1,drumlin_tas,GDS,-0.371,,,0.010,,,,,setup repair repeated on re-read extraction; no change; whole signoff stopped: 2 nets without wire and an antenna ratio of 218
top-eco-4,2026-12-24,e04e6c1,drumlin_tas,ECO,,,,,,,,,repair_design reporting only; setup repair stopped on signal 11
top-eco-5,2026-12-24,e04e6c1,drumlin_tas,ECO,,,,,,,,,setup repair resizing only with 0.5 ns margin; signal 11
top-eco-6,2026-12-24,e04e6c1,drumlin_tas,ECO,,,,,,,,,nets over fanout only by diodes held; signal 11
top-eco-7,2026-12-24,e04e6c1,drumlin_tas,GDS,,,,,,,,,top-eco-2 script with wireless nets marked for incremental route; the same 2 nets stayed without wire; not used
station-eco-4,2026-12-24,69e25d7,tas_station,GDS,0.164,,,0.046,,0,559650,,ECO rerun with the incremental global route started before its repairs; whole signoff SIGNOFF PASS (30 checks)
station-clock-tree,2026-12-24,8a20c7f,tas_station,CTS,,,,,,,,,copies of the tree step; CTS_BUF_DISTANCE 300 um cut mean insertion from 2.79 to 2.18 ns (estimated wires); not in the flow
station-trunk-2,2026-12-24,8a20c7f,tas_station,detailed route,,,,,,,,,copies; three trunk attempts; best 1466 um on Metal1 to Metal3 with 24 router violations; not in the flow
top-route-3,2026-12-24,a6c8468,drumlin_tas,global route,0.018,,,,0,,,,split counters; -0.945 ns before repair; no overflow
top-route-3,2026-12-24,a6c8468,drumlin_tas,detailed route,,,,,,0,,,19 min 52 s on eight threads; 162475 vias
top-eco-8,2026-12-24,69e25d7,drumlin_tas,GDS,-0.271,,,0.011,,0,370330,,ECO round 1; whole signoff FAIL: antenna (u_regs/net7519 ratio 326) and capacitance (place7880 319 fF); flow report within 9 ps of signoff setup
top-eco-9,2026-12-24,37fa462,drumlin_tas,GDS,-0.028,,,0.025,,,,,ECO round 2 with antenna repair; setup and hold from the ECO's own final report; capacitance of place7880 and place7877 still over
top-eco-10,2026-12-24,37fa462,drumlin_tas,GDS,0.159,,,0.011,,0,370524,22163,ECO round 3: buffers over their extracted load one size up and setup repaired to 0.15 ns; signoff slack electrical antenna drc lvs pass
flat-boundary-1,2026-12-24,e223113,drumlin_tas,flat timing,0.159,,,0.042,,,,,top-eco-10 with station-eco-4 and the boundary nets joined (stitch_spef.py); shift-mode reset bound -0.189 ns at the slow corner (core_rst_n to u_station0 ring flops)
top-eco-11,2026-12-24,e223113,drumlin_tas,GDS,0.166,,,0.011,,0,,,ECO round 3 with the reset trees at sg13g2_buf_8; flow report setup +0.155 hold +0.025; signoff FAIL electrical only: place7976 302 fF against 300 after the rerouting
top-eco-12,2026-12-24,c103e0c,drumlin_tas,GDS,,,,,,,,,ECO round 3 with buffers set up from 90% of their capacitance limit; place7976 still 301.9 fF at signoff electrical (under 275 fF when the step judged it)
top-eco-13,2026-12-24,5a0c509,drumlin_tas,GDS,0.166,,,0.011,,0,370725,22161,ECO round 3 with buffers set up from 80% of their limit (ten buffers to sg13g2_buf_4); whole signoff PASS 31 checks; power 109.27 mW; IR 0.77%
handoff-views-1,2026-12-24,837b628,drumlin_tas,views,,,,,,,,,top views of top-eco-13 with check arcs shifted by the derates' cost; view against block within 0.086 ns slow 0.036 fast 0.058 typ; typical view has link_data arcs
handoff-views-2,2026-12-24,08b7f7a,drumlin_tas,views,,,,,,,,,views also written with the clock driver's slew at each clock port; within 0.075 ns slow 0.024 fast 0.044 typ; outputs within 23 ps; check fails on 234 inputs at the slow corner
release-1.0,2026-12-24,5a0c509,both,release,0.166,,,0.011,,0,370725,22161,clean clone; make signoff stopped at handoff after 2 h 05 min (fixed in d000432); signoff and signoff --release PASS at both levels; layouts identical to station-eco-4 and top-eco-13; flat timing PASS; view check FAIL (views of 5a0c509)
handoff-views-3,2026-12-25,792dc6d,drumlin_tas,views,,,,,,,,,top views of top-eco-13 written with the driver's slew at every input port; 8 ports over 20 ps at slow (was 243); worst -0.076 ns slow -0.030 fast -0.047 typ on scan_in[0:7] with 0.24 pF port nets (view pessimistic on setup); check fails on those eight
release-1.0.1,2026-12-25,19c8b70,both,release,0.166,,,0.011,,0,370730,22161,clean clone; make signoff at 792dc6d stopped at the top's views after 2 h 02 min (missing folder; fixed in 19c8b70) and a second call in the same build ran to the end in 1 h 48 min; signoff and signoff --release PASS at both levels; layouts identical to station-eco-4 and top-eco-13; own checks fail only on the trunk rule reports and the view check (8 scan inputs)
top-eco-14,2026-12-25,0e1dc0c,drumlin_tas,GDS,0.132,,,0.010,,0,370921,22169,ECO round 4: sg13g2_buf_8 beside each of scan_in[0:7]; flow report setup +0.121 hold +0.024; whole signoff PASS 31 checks; power 109.26 mW; IR 0.77%; flat timing PASS (setup +0.132 hold +0.041); trunk rule reports still fail (11,403 um at the top)
handoff-views-4,2026-12-25,0e1dc0c,drumlin_tas,views,,,,,,,,,top views of top-eco-14; view check PASS at every corner: 0 ports over 20 ps, largest difference 0.013 ns; LEF check PASS
release-1.0.2,2026-12-25,0045e32,both,release,0.166,,,0.011,,0,370730,22161,clean clone; make signoff ran once to the end in 3 h 28 min (exit 2 on the trunk rule reports and the view check); signoff and signoff --release PASS at both levels; layouts identical to station-eco-4 and top-eco-13; station power 22.993 mW
grid-steps-1,2026-12-25,95c7ddc,both,placement,,,,,,,,,rail stacks with Metal4 steps in place of Metal4 stripes on the placed databases of station-eco-4 and top-eco-14; static drop (flow analysis) station 0.16%/0.21% was 0.25%/0.25%; top 0.17%/0.27% was 0.21%/0.16%; every shape connected
station-trunk-3a,2026-12-25,,tas_station,detail route,,,,,,37,,,trunk pass on Metal4/Metal5 clean; full route with held trunks kept 37 Metal1 spacing markers at sg13g2_buf_16 outputs through 72 iterations; stopped; on the working tree before commit 95c7ddc
station-trunk-3b,2026-12-25,,tas_station,trunk pass,,,,,,231,,,lower layers closed outside 0.5 um windows in the trunk pass; 231 markers after 20 iterations (2077 after 1 at 0.75 um); stopped; on the working tree before commit 95c7ddc
station-trunk-3c,2026-12-25,,tas_station,trunk pass,,,,,,,,,access points with vias inside the Metal1 pin: DRT-0073 on sg13g2_nand4_1 pins; for trunk pins alone the router crashed (signal 11); stopped; on the working tree before commit 95c7ddc
station-trunk-3,2026-12-25,95c7ddc,tas_station,GDS,0.366,,,0.041,,0,548818,28759,revised clock structure from synthesis; whole signoff FAIL on antenna (15 nets) electrical (fanout 16 on two tree buffers; 309 fF on two register outputs) and record; DRC LVS routing IR 0.06% pass; 25 router markers at sg13g2_buf_16 outputs not seen by signoff routing; ECO flow report setup +0.365 hold +0.022; core_clk insertion 1.816 ns (was 2.49); trunk report 30.14 um in 22 shapes (was 10,984 um)
top-trunk-trial-1,2026-12-25,,drumlin_tas,trunk pass,,,,,,,,,on the station's placed views with its clock pins on Metal3: 8 trunks shorted to the station abstract's obstruction at the pins; stations' clock pins moved to Metal5; on the working tree before commit 95c7ddc (the comment in flow/floorplan/plan.py calls this trial run top-trunk-1)
top-trunk-trial-2,2026-12-25,95c7ddc,drumlin_tas,trunk pass,,,,,,,,,on the station's placed views with Metal5 clock pins: 320 trunk nets routed clean on Metal4/Metal5; second trunk pass stopped with DRT-0206 on axi_clk; axi_clk balance chain 35 buffers
station-trunk-4,2026-12-25,,tas_station,GDS,0.374,,,0.046,,21,549240,,from the tree of station-trunk-3 with antenna repair after routing back in the route stage (13 nets; 0 after one round); tree buffers over fanout 8 split; ECO load buffers on outputs over 90% of their capacitance limit; ECO report setup +0.373 hold +0.026; whole signoff FAIL 28 pass; electrical only on its empty pending row; antenna open on 4 nets that the ECO routed again (no antenna repair in the station ECO); trunk wire 7.98 um after the check pass; 50.87 um after the route stage; 45.88 um final; on the working tree before the next commit
station-trunk-4-access,2026-12-25,,tas_station,detail route,,,,,,22,,,copy of station-trunk-4's tree; trunk pins' preferred access points moved on their track lattice to where a pin via lies inside one Metal1 shape (9 moved; 2 without a place); still 22 Metal1 markers at sg13g2_buf_16 fingers; stopped; not in the flow
top-trunk-trial-3,2026-12-25,,drumlin_tas,detail route,,,,,,126,,,trial on the station's placed views; trunks with a port held through the check pass: no DRT-0206; full route with trunks released stuck at 126 Metal1 markers at sg13g2_buf_16 outputs of trunks; stopped
top-trunk-1,2026-12-25,,drumlin_tas,detail route,,,,,,,,,top from synthesis on station-trunk-4's views; trunk pass only and trunks held through the whole route: router markers 153 to 6; antenna repair after routing took one trunk's wire (clknet_5_15_0_core_clk_regs) and the router laid it again with 568 um on Metal2 and Metal3; the stage failed on its trunk report as written; the trunk pass had left two trunks over the antenna ratio on Metal4 at register clock pins (506 at u_output/in_flight[9])
top-trunk-2,2026-12-25,,drumlin_tas,clock tree,,,,,,,,,a diode beside every register clocked straight from a trunk in the tree step: 159 diodes; the tree step stopped with EST-0104 (instances made through the database after the parasitic estimate); diodes at that many pins would also break the fanout limit; replaced by antenna repair in the trunk pass; on the working tree before commit 4aa9522
top-trunk-3,2026-12-25,4aa9522,drumlin_tas,detail route,,,,,,8,,,from synthesis on station-trunk-4's views; trunk pass 2 trunks over the antenna ratio and 2 diodes then 0; full route with trunks held; antenna rounds 63/5/4/0 nets; trunk report 0.00 um (was 11403 um in top-eco-14); axi_clk balance chain 35 buffers (was 45); 8 router markers at sg13g2_buf_16 trunk outputs; final report stopped with PSM-0069 (TopMetal1 column pieces over stations 0 and 1 joined to nothing); gaps filled in the grid step since
station-trunk-5,2026-12-25,4aa9522,tas_station,GDS,,,,,,1,,,from the tree; trunk pass (one pass; 0 trunks over the antenna ratio); trunks held through the whole route and each antenna repair; trunk report 0.00 um after the route stage and on the final layout; reserved and padding clean; core_clk insertion 1.804 ns; ECO report setup +0.371 hold +0.021; signoff routing FAIL on 28 shorts and lvs FAIL on 14 shorts between held trunks and other nets; antenna and electrical clean
station-trunk-5-obstructions,2026-12-25,,tas_station,detail route,,,,,,1,,,copy of station-trunk-5's trunk pass; full route with every held trunk shape above Metal1 also an obstruction (11947); a diagnostic overlap script found 33 net pairs with another net's shape over a trunk shape (27 on station-trunk-5's route); the router keeps off neither the held wiring nor the obstructions there; not in the flow
top-trunk-4,2026-12-25,6035f8b,drumlin_tas,detail route,,,,,,,,,from the floorplan with the TopMetal1 columns joined (365 gaps filled); stopped in the route stage once station-trunk-5's sign-off showed that held trunks leave shorts
station-trunk-6-own-access,2026-12-26,,tas_station,detail route,,,,,,0,,,from synthesis at bbadccb; trunks held before the router read the design and the router's own access step: router markers 12533 to 0 in five iterations; then signal 11 writing access points back for the held pins (odb::dbITerm::setAccessPoint); no database
station-trunk-6,2026-12-26,dac40ec,tas_station,GDS,0.382,,,0.025,,0,,,each held route the first router command of its session on stored access points; two rounds (12 antenna nets repaired after the first); 0 router markers; trunk report 0.00 um; ECO report setup +0.382 hold +0.025; signoff lvs 12 shorts at the trunks' min-area patches (RECT) which the hold did not copy; signoff stopped after lvs
top-axi-1,2026-12-26,,drumlin_tas,trunk pass,,,,,,,,,from synthesis with the AXI slave's reset masks (ae78459) on station-trunk-6's views; first trunk pass 3 trunks over the antenna ratio and 3 diodes; second pass clknet_5_1_0_core_clk_regs 505 against 200 on Metal4 at another register pin; stage stopped (FLW-0081); a third trunk pass added
top-axi-2,2026-12-26,,drumlin_tas,detail route,,,,,,0,,,route stage only on top-axi-1's tree (station-trunk-6 views) with the patches held and the second repairing trunk pass: third trunk pass 0 trunks over the ratio; three held rounds 0 router markers each (67 then 1 antenna nets); trunk report 0.00 um; a check of the flow before the top was built again on station-trunk-7's views
top-axi-3,2026-12-26,acf75c9,drumlin_tas,ECO,-0.401,,,0.020,,0,,,from synthesis on station-trunk-7's views with the AXI reset masks of ae78459 as gates on the outputs; third trunk pass clean; three held rounds 0 markers; trunk report 0.00 um; final report first stopped on PSM-0069 at 8 TopMetal1 bridges past the outermost stations (removed in the fill stage since); ECO round 1 setup -0.401 at u_regs/response_data[17] behind a synchronous-reset gate that synthesis made of the read value's zero default once the response flops had no reset; CI's early sign-off failed sdc on the 16.3 ns bound of the gated outputs; stopped for the RTL with flop copies of the outputs
station-trunk-7,2026-12-26,85e53df,tas_station,GDS,0.381,,,0.042,,0,549346,28811,route stage and ECO on station-trunk-6's tree with the trunks' 1860 router patches held and three trunk passes; 0 router markers each round; trunk report 0.00 um; reserved and padding clean; core_clk insertion 1.851 ns; whole signoff PASS 30 checks (second run, after the routing lvs and drc pending rows were removed); 19.93 mW; IR 0.07%
top-axi-4,2026-12-26,af576cd,drumlin_tas,GDS,0.167,,,0.021,,0,,,from synthesis on station-trunk-7's views with the AXI slave's flop copies; trunk pass 1 trunk and 1 diode then clean; three held rounds 0 router markers; trunk report 0.00 um on the final layout; 8 supply bridges joined to nothing removed; ECO rounds setup +0.061 +0.061 +0.148 +0.167 hold +0.021; core_clk insertion 3.973 ns at the top's registers; axi_clk balance chain 35 buffers
top-axi-5,2026-12-26,840f902,drumlin_tas,ECO,0.167,,,0.021,,0,350357,20713,fifth ECO round on top-axi-4: clock leaf split (buffer halfway for 3 registers at 150.6 ps typical slew) and whole TopMetal1 supply pins; IR feed points from the abstracts' supply pins add the west channel's pair (a sign-off ir run on top-axi-4 with them read 0.134%); signoff PASS 31 checks after the record was updated (setup +0.164 hold +0.004; IR 0.130%; clock slew 104 ps); flat timing PASS hold +0.029; hand-off view check FAIL at 20.3 ps on out_* at slow
release-1.1,2026-12-26,92db2e4,both,release,0.164,,,0.004,,0,350357,20713,clean-clone make signoff at 8 threads: layouts MD5-identical to station-trunk-7 and top-axi-5; signoff PASS at both levels in make signoff and with --release (29 and 30 checks; lock not applicable without the specification beside the clone); own checks still running when recorded
handoff-views-5,2026-12-27,4b72096,drumlin_tas,views,,,,,,,,,top views of top-axi-5 written with the SDC's driver at the clock ports and its delay into the lumped clock pin taken out of the clock arcs; view check PASS at every corner: 0 ports over 20 ps; worst -0.017 ns slow on scan_in[23]; out_* within 3 ps (was 20.3 ps)
top-axi-6,2026-12-27,5221f9a,drumlin_tas,ECO,0.136,,,0.000771,,0,346356,20483,"from synthesis on station-trunk-7's views with the AXI handshake on the ready copies; trunk report 0.00 um; ECO rounds setup -0.083 -0.097 +0.127 -0.045 +0.109 +0.153 hold +0.020 to +0.023 then -0.009 (round 5's clock split) and +0.023; slow global-route starts traced to copies of the port pins' access points (40,834 a pin after round 4), removed from round 5 on; round 6 moves one register off a 9-load clock leaf; sign-off: first run FAIL on crossings (stale entry) and record, second run SIGNOFF PASS 31 checks (setup +0.136 hold +0.0008 IR 0.216% clock slew 142.4 ps); flat timing PASS hold +0.036; view check PASS worst 12 ps; scan, gated flops, utilization, clock arrivals, power 8.23% PASS"
station-antenna-1,2026-12-27,1236676,tas_station,ECO,0.2751,,,0.0273,,0,,,from synthesis: 1488 diodes at the four SRAMs' pins and the gates on their read data; router markers 0 and no antenna net after each held round; trunk report 0.00 um; GDS antenna check PASS (one gate at 200.4 stands; none over 220); sign-off electrical fails at 3 pins (2.538 ns against 2.507 ns on g_link[0].u_crossing/_032_)
top-antenna-1,2026-12-28,688980e,drumlin_tas,ECO,0.142,,,0.005351,,0,344560,20405,"from synthesis on station-antenna-1's views: 1445 diodes at the stations' pins; trunk report 0.00 um; ECO rounds setup -0.105 +0.054 +0.151 +0.149 +0.140 +0.162 hold +0.018 to +0.022; round 6 first stopped on a clock leaf with 9 diodes counted as loads (fixed in 688980e), then moved nothing; GDS antenna check PASS (three gates at 200.1 to 200.9 stand, none over 220); sign-off SIGNOFF OPEN 29 passed, levels open on the station's row (setup +0.142 hold +0.0054 IR 0.109% clock slew 95.3 ps)"
station-slew-1,2026-12-28,f5236e3,tas_station,ECO,0.2751,,,0.0273,,0,557741,30325,"ECO stage again on station-antenna-1's routed database: eco_slew_driver_1 (sg13g2_buf_8) beside the xnor2 that drove g_link[0].u_crossing/_032_ over 816 um; no pin over its slew or capacitance limit in either final report; sign-off SIGNOFF PASS 29 checks (setup +0.2734 hold +0.046 IR 0.072%); GDS antenna check PASS (one gate at 200.4 stands)"
top-slew-1,2026-12-28,f5236e3,drumlin_tas,ECO,0.158,,,0.029789,,0,347432,20462,"from synthesis on station-slew-1's views with the ECO's slew repair: 1445 diodes at the stations' pins; route-stage trunk report 0.00 um; ECO rounds setup +0.014 +0.051 +0.154 +0.125 +0.178 +0.179 hold +0.027 to +0.028; no pin over 90% of the slew limit in any round; round 5 splits 2 clock leaves, round 6 changes nothing; sign-off SIGNOFF PASS 30 checks (setup +0.158 hold +0.0298 IR 0.142% clock slew 119.9 ps); GDS antenna check PASS; own trunk report FAIL: 143.04 um on Metal2/Metal3 on round 5's split leaf u_timer/eco_clock_net_1_8717 and its parent; flat timing PASS hold +0.033"

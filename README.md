# Drumlin-TAS

Drumlin-TAS is the trigger datapath of a barrel sector-collector ASIC, in IHP SG13G2 at 120.24 MHz. Sixteen drift-tube chamber links, four per station, deliver trigger primitives on a 125 MHz receive clock. Each record is aligned to its bunch crossing in a ring buffer of its own link, held in one of sixteen 512x32 two-port SRAMs, and released a programmed number of crossings later. A station sorter keeps the best two of each station, a sector sorter the best two of the sector, and the output stage sends them with their crossing once per crossing (every three core cycles). An AXI4-Lite slave holds the offsets, the latency and 48 per-link counters. The station partition `tas_station` is hardened once and placed four times in the top level `drumlin_tas`.

![Routed station partition](doc/images/tas_station_routed.png)

The picture shows the routed station `tas_station` from its final GDS (run station-slew-1): the four SRAMs (yellow) along the north edge with their pins facing south into the channel, the write path in the west column, and the TopMetal1 supply stripes over the whole partition.

![Routed top level](doc/images/drumlin_tas_routed.png)

The routed top `drumlin_tas` (run top-slew-1, the sixth round of its ECO): the four stations stacked in the core, the top's own logic in the east column, and the link pins on the west edge.

## Status

**The design is not signed off.** `signoff run` gives **SIGNOFF PASS** at both levels on the current layouts (runs station-slew-1 and top-slew-1), but one of the project's own checks fails on the top's final layout: the trunk report finds 143.04 um of clock-trunk wire on Metal2 and Metal3 on two clock nets that the fifth ECO round splits (open items below). Every other own check passes on both layouts, and six of the seven reset runs on the final netlists pass (idle power 9.04%) (`reset_cases` had not ended at this record). A clean-checkout `make signoff` has not been run on this flow; the last one passed on release 1.1.

Both levels place an `sg13g2_antennanp` beside every input pin of every hardened block instance (the four SRAMs in a station, the four stations at the top), tied pins included, and beside every gate that a block output drives, before global routing (`flow/common/block_antennas.tcl`), since the blocks' abstracts give the flow's antenna checker neither the metal nor the gates inside them (Drumlin-TAS specification, Antennas). Sign-off's own `antenna` check reads the routed database with those abstracts, so the project's GDS antenna check (`make antenna-check`), which counts the metal and gates inside every block and cell, stands in for it there; it passes on both final GDS. Every ECO round, at both levels, gives each net with a pin over 90% of the kit's slew or capacitance limit on its extracted wires a stronger driver, and stops on any pin over its limit in its own final report (`flow/eco/eco.tcl`). The AXI slave takes its handshake on the port copies of its ready flops, which functional mode clears with the engine, so that a transfer is taken only at an edge at which the port shows its ready output high (the specification's RTL freeze table lists the change, commit 1c75607); the function checks pass on it (bench, coverage, mutants, the AXI reset sweeps and the 14 reset runs on the RTL). Release 1.1 (tag `v1.1`, runs/release-1.1.rst) is the design with the AXI slave before that change and without the diodes at the blocks' pins; release 1.0.2 (tag `v1.0.2`) has the clock structure before its revision.

The station (run station-slew-1, runs/station-slew-1.rst: the ECO stage of commit f5236e3 on the routed database of run station-antenna-1, whose flow is that of commit 1236676, runs/station-antenna-1.rst) holds 1,488 diodes at its SRAMs' pins. Its ECO put an `sg13g2_buf_8` beside the one driver whose loads were over 90% of the slew limit (`g_link[0].u_crossing/_475_`, 816 um from its loads). Its final GDS passes the GDS antenna check: no gate over 220, and one gate stands at 200.4 between the limit of 200 and 220. It has no clock-trunk wire on Metal1 to Metal3 (0.00 um on 194 trunk nets), clean reserved-track and padding reports and `core_clk` at its registers 1.955 ns after the pin. `signoff run` gives **SIGNOFF PASS** on it (29 checks; setup +0.2734 ns and hold +0.046 ns over both modes and three corners; no pin over its slew, capacitance or fanout limit).

The top (run top-slew-1, flow of commit f5236e3, runs/top-slew-1.rst) was routed from synthesis on the views of station-slew-1, with 1,445 diodes beside the stations' input pins and the gates that their outputs drive, and taken through six ECO rounds on the routed database (setup +0.014, +0.051, +0.154, +0.125, +0.178 and +0.179 ns on each round's own extraction, hold +0.027 to +0.028 ns). The fifth splits two clock leaves whose far registers saw slow clock edges; the sixth found no clock leaf over the kit's fanout limit of 8 and changed nothing. Its final GDS, with the four stations and their SRAMs merged in, passes the GDS antenna check: no gate over 220, and the only gate between the limit and 220 is the station's own at 200.4, in every station. `core_clk` reaches the top's registers 4.109 ns after the pin. `signoff run` gives **SIGNOFF PASS** (30 checks; setup +0.158 ns, hold +0.0298 ns, static drop 0.142% on VDD and 0.093% on VSS, worst clock-pin slew 119.93 ps). Flat timing across the hierarchy passes (functional setup +0.158 ns, hold +0.033 ns; +0.055 ns on the boundary path that sign-off reads at +0.0298 ns through the station's view).

Open items:
- The top's trunk report fails (`make rule-reports-top`, an own check): 39 shapes and 143.04 um of wire on Metal2 and Metal3 beyond a pin's via stack, on `u_timer/eco_clock_net_1_8717` (the clock leaf that the fifth ECO round splits off `clknet_5_4_0_core_clk_regs` for four `u_timer` registers, 37 of the shapes) and on `clknet_5_4_0_core_clk_regs` itself (two short Metal3 shapes). The fifth round's new clock nets are routed by the ECO's detailed route like any other changed net, without the trunks' layer rule of the route stage, and no ECO round runs the trunk report. The route stage's result passed it (0.00 um on 375 trunk nets). The mend is to route the nets that a round adds to a clock tree as the route stage routes trunks, and to run the trunk report at the end of every round; it needs another top round and sign-off, which did not fit in this run.
- `reset_cases` 1 on the final netlists had not ended when this was written, so it has no result on these netlists; it passed on the netlists of station-trunk-7 and top-axi-6.
- Sign-off's `antenna` check reads the routed database with the blocks' abstracts, so it sees neither the metal nor the gates inside an SRAM or a station; the project's GDS antenna check (`make antenna-check`, `flow/reports/antenna/antenna_check.sh`, a stricter run-time copy of the kit's deck) stands in for it. That check lets a gate stand up to a ratio of 220 against the limit of 200 and lists it; on the final layouts one such gate stands, the `GATE` input of the station's clock gate `u_sort/g_transport[0].u_data_gate/u_gate_clone1` at 200.4 (which `check_antennas` reads at 199.17 on station-antenna-1), in the station and in each station at the top. No pending row can be written for it, since sign-off's `antenna` check passes.
- The block's abstract carries no antenna values, so the chip's antenna check does not count the gates inside the block on a net into one of its input pins (Drumlin-TAS integration notes, Antennas).
- The top's hold margin is thin: sign-off's worst hold is +0.0298 ns, from `u_station3/result_second[6]` into `u_sector_sort/second[6]` at the fast corner, read through the station's Liberty view; the flow's own final report read +0.0390 ns there (9 ps above sign-off). On setup the flow's report read +0.1787 ns on sign-off's worst endpoint (`u_regs/g_counter[19].low[3]`, +0.158 ns at sign-off), 20.7 ps above sign-off, just over the flow timer's target of about 20 ps.
- The base route and the first four ECO rounds of the top do not remove the copies of the port pins' access points that a detailed route can write back; the fifth round removed 635,170 copies of 1,000 distinct points in top-slew-1 (40,834 a pin by the fourth round in run top-axi-6), which slow every start of global routing until then.
- Five mutants survive on reasons that no test at the ports can show, and the other survivors are equivalent at the ports (specification, Bench tests, Mutants); the bench may not reach inside the design.
- With `test_mode` high, the reset ports must change with the tester's setup and hold margins (Drumlin-TAS interface, Test mode; design review AX-8, AX-9, AX-17 and AX-18), and sign-off does not time the path from `core_rst_n` through a ready copy's clear into `request_valid`, beside the timed path through `core_open`; a master that is not reset with `axi_rst_n` loses a response that it held (AX-6). The bench tests of the AXI reset handling (`reset_held_response`, `test_mode_reads`, `test_mode_ready_drop`) use one register, the minimum reset length and one seed, `test_mode_reads` presents reads only, and `test_mode_ready_drop` uses one fall and two rise points and checks the take by the fourth AXI edge, not its edge (AX-19); the zero-delay sweeps of the slave alone (`tests/axi_sweep`) cover the reset edges around a handshake but keep 0.3 ns from every AXI edge.
- The station's views carry no derates on their check arcs and no driver slew at their inputs; flat timing covers the boundary (doc/design_review.rst, BT-3).

| target | limit | measured | run |
|---|---|---|---|
| station sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; setup +0.2734 ns and hold +0.046 ns over both modes and three corners; no pin over its slew, capacitance or fanout limit; drc, lvs and routing clean, static drop 0.072% at most; the ECO's own report reads setup +0.2751 ns and hold +0.0273 ns | signoff on station-slew-1 (`--record`) |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks; setup +0.158 ns (functional, slow corner, `u_axi_slave/request_valid` into `u_regs/g_counter[19].low[3]`), hold +0.0298 ns (fast corner, station 3's `result_second[6]` into the sector sort, through the station's view); static drop 0.142% on VDD and 0.093% on VSS; worst clock-pin slew 119.93 ps at typical | signoff on top-slew-1 (`--record`) |
| flat timing across the hierarchy | met | functional setup +0.158 ns, hold +0.033 ns at the fast corner (top-level path); +0.055 ns on the boundary path that sign-off reads at +0.0298 ns; shift-mode setup, the reset bound included, +1.245 ns | `make flat-timing` on station-slew-1 and top-slew-1 |
| flow timer against sign-off | within about 20 ps | setup 20.7 ps (`u_regs/g_counter[19].low[3]`, +0.1787 ns in the flow's report), just over the target; hold 9 ps (`u_sector_sort/second[6]`, +0.0390 ns in the flow's report) | the sixth ECO round's own final report and sign-off on top-slew-1 |
| records at full link rate handled | 100% | 100% | bench `test=workload` |
| release read to block output | at most 13 core cycles | 10 cycles | bench, every run that measures it |
| placed cells | about 85,000 | over the aim: 122,455 at placement (4 x 26,380 + 16,935, tap cells included, the stations aside at the top), with `RING_DEPTH` at its smallest allowed value of 160; 141,762 routed (4 x 30,325 + 20,462, fill and decap aside, antenna diodes included) | the placements of station-antenna-1 and top-slew-1; sign-off's `placed_cells` on station-slew-1 and top-slew-1 |
| outline | station 1,522,000 um2, top 7,070,000 um2 | 3,049.92 by 498.96 um (1,521,788 um2) and 3,400.32 by 2,079.0 um (7,069,265 um2) | signoff `goals` |
| start utilization | station 53%, top 50% | station 53.2%; top 42.1% of the rows east of the stations, under the top's aim; CI's placed-design check reads 53.0% at the station on its own measure | `make utilization` on the placements of station-antenna-1 and top-slew-1; `make station-check` in CI |
| flops behind clock gates | at least 90% | station 97.4%; top 99.2% with the stations' flops (20,499 of 20,662) | `make gated-flops` on station-slew-1 and top-slew-1 |
| core clock insertion | about 2.0 ns in a station, about 3.5 ns to any register | 1.955 ns in the station; 4.109 ns to the top's own registers, over the aim | `make clock-arrivals` on station-slew-1 and top-slew-1 |
| static IR drop | 2% in a station, 1% at the top | station 0.060% on VDD and 0.072% on VSS; top 0.142% on VDD and 0.093% on VSS | signoff on station-slew-1 and top-slew-1 |
| idle standard-cell power | at most 16% of full load | 9.04% (8.81 mW against 97.51 mW at the slow corner), routed netlists with SPEF | `make power-report` on station-slew-1 and top-slew-1 |
| mutants caught | 85% of 30, 70% of 20 in control | station 26 of 30 and 18 of 20; top 26 of 30 and 17 of 20 (27 of 30 on the RTL before commit 1c75607); every survivor is named in the specification (Bench tests, Mutants) | signoff `mutants` on station-slew-1 and top-slew-1 |
| reserved Metal5 tracks | no block wire | clean at both levels | `make rule-reports` on station-slew-1 and top-slew-1 |
| listed cells padded | all | 0 of 6,244 unpadded at the station, 0 of 3,994 at the top | same |
| clock trunks on Metal1 to Metal3 | none beyond a pin's via stack | station 0.00 um (194 trunk nets); **top fails**: 143.04 um in 39 shapes on two of 376 trunk nets, the clock leaf that the fifth ECO round splits off and its parent (0.00 um on the route stage's result) | same |
| scan shift through every chain | all 36 chains | all pass at 40 ns | `make scan` on station-slew-1 and top-slew-1 |
| reset and clock tests | every case of the specification's test plan | 14 runs pass on the RTL of commit 1c75607; on the netlists of station-slew-1 and top-slew-1, `reset_start`, `reset_ports`, `reset_fifo`, `reset_wake`, `reset_bus` and `resets` pass (388 to 2,078 s each, build 2,009 s), and `reset_cases` had not ended when this was written (all 7 passed on the netlists of station-trunk-7 and top-axi-6) | `tests/resets/run.sh netlist` (four at a time) |
| hand-off views | top's Liberty views within about 20 ps of the block on port paths; LEF pins as in the GDS | view check passes at every corner: no port over 20 ps, worst 14 ps (`scan_in[18]`, slow corner); LEF check passes (pins, whole TopMetal1 supply pins, blockages, reserved Metal5 tracks open) | `make handoff-check` on top-slew-1 |
| DRC, LVS | clean | clean at both levels | signoff on station-slew-1 and top-slew-1 |
| antennas in the GDS, inside the blocks | no gate over the limit of 200; up to 220 may stand | station: none over 220, one gate at 200.4; top with the stations merged in: none over 220, and only that station gate stands | `make antenna-check` on station-slew-1 and top-slew-1 (runs/excerpts/antenna_*.txt) |

The placed cell count is 43% above the plan. Every unit is at full size, and the ring depth, which moves size most, is already at the smallest value allowed, so nothing more can be taken out without cutting function. The top is timed by sign-off against the station's Liberty views, written from the routed station one corner a session. Flat timing across the hierarchy is the project's own script (`make flat-timing`): it reads both netlists with sign-off's constraints, libraries and SPEF, and joins the two parts of each net that crosses a station's pin (`flow/reports/stitch_spef.py`).

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 PDK in `$PDK_ROOT`. `make model` also needs `rumur` (Debian package) and a C compiler.

## Test command

    make ci

This is what `.ci/run` calls. It runs `signoff lock`, the function checks (`lock,design,bench,mutants,coverage`) at both levels, the four-state check, the AXI slave's reset sweeps, the event counters' k-induction proof, the GDS antenna check on three small layouts (one that must pass and two that must fail), the station's flow through placement with the placed-design check and the three rule reports, the station's placed timing views, the top's synthesis, and `signoff run --early` on the placed station and the synthesized top. It takes about 15 minutes on 15 cores.

## Make targets

| target | what it does |
|---|---|
| `ci` | the test command above |
| `signoff` | every level from a clean checkout to GDS, the hand-off views, `signoff run` on both levels (the station's beside the top's flow) and the project's own checks; about four and a half hours on eight cores to the top's sign-off (release 1.1: 4 h 40 min), then the own checks |
| `model` | the Murphi models of the ring (outside CI) |
| `rules` | the rule set and track file from the kit's LEF |
| `station-synth` ... `station-detail-route`, `station-route-final` | the station's flow by stage, to its routed GDS |
| `station-final` | the station's ECO stage on the routed database, whose result is the station's final layout |
| `top-eco` | the top's first ECO round (variant eco); `top-final` runs all six, whose last is the top's final layout |
| `station-views` | the station's LEF, Liberty and SPEF views, one corner a session |
| `top-synth` ... `top-final` | the top's flow by stage, to GDS |
| `top-views`, `handoff` | the top's views, and every hand-off file collected in `build/handoff` |
| `own-checks` | rule reports on both routed levels, scan shift, flat timing, gated flops, utilization, clock arrivals, idle power, the hand-off checks and the GDS antenna check |
| `antenna-check` | antennas in each level's final GDS with the metal and gates inside every station, SRAM and cell, by a stricter run-time copy of the kit's antenna deck (`flow/reports/antenna/antenna_check.sh`) |
| `rule-reports` | the three rule reports (`LEVEL=`, `ODB=`) |
| `early` | `signoff run --early` on both levels |

Stages rerun when the content of their inputs changes (`flow/stamp.py`), not their dates.

## Documents

- `doc/specification.rst`: the plan, with floorplan, clocking, resets, budgets and the RTL freeze.
- `doc/interface.rst`: ports, registers, timing and the outcome wherever requests meet.
- `doc/integration.rst`: supply, reserved tracks, clocks and hand-off views for the chip.
- `doc/ring_protocol.rst`: the ring's ordering rules and their model checking.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `runs/`: the run table, the sign-off record (`runs/signoff.csv`) and a record of each run that decided something.
- `flow/experiments/`: the scripts of the clock-tree study and of the trunk-routing attempts of runs/station-trunk-2.rst, which no layout of this repository needs. They are outside the build and CI, and run at commit 8a20c7f on the station databases that that commit builds.

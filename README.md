# Drumlin-TAS

Drumlin-TAS is the trigger datapath of a barrel sector-collector ASIC, in IHP SG13G2 at 120.24 MHz. Sixteen drift-tube chamber links, four per station, deliver trigger primitives on a 125 MHz receive clock. Each record is aligned to its bunch crossing in a ring buffer of its own link, held in one of sixteen 512x32 two-port SRAMs, and released a programmed number of crossings later. A station sorter keeps the best two of each station, a sector sorter the best two of the sector, and the output stage sends them with their crossing once per crossing (every three core cycles). An AXI4-Lite slave holds the offsets, the latency and 48 per-link counters. The station partition `tas_station` is hardened once and placed four times in the top level `drumlin_tas`.

![Routed station partition](doc/images/tas_station_routed.png)

The picture shows the routed station `tas_station` from its final GDS (run station-antenna-1): the four SRAMs (yellow) along the north edge with their pins facing south into the channel, the write path in the west column, and the TopMetal1 supply stripes over the whole partition.

![Routed top level](doc/images/drumlin_tas_routed.png)

The routed top `drumlin_tas` (run top-antenna-1, the sixth round of its ECO): the four stations stacked in the core, the top's own logic in the east column, and the link pins on the west edge.

## Status

**The design is not signed off.** `signoff run` gives SIGNOFF OPEN at both levels on the current layouts (runs station-antenna-1 and top-antenna-1): the station's `electrical` check fails at three pins of one net by 31 ps of slew and stands on a pending row, and the top passes every check but `levels`, which is open because the station is. A clean-checkout `make signoff` has not been run on this RTL or flow either; the last one passed on release 1.1. Both levels were laid out again from synthesis with a diode beside every input pin of every hardened block instance (the SRAMs in a station, the stations at the top) and beside every gate that a block output drives, because two nets of the station before it, into an SRAM, were over the kit's antenna limit in the GDS once the metal and gates inside the SRAM are counted (248 and 223 against 200), while the flow's checker and sign-off passed them. Sign-off's own `antenna` check reads the routed database and does not see inside the blocks, so the project's GDS check (`make antenna-check`) stands in for it there. The AXI slave's handshake was changed after release 1.1 (commit 1c75607, listed in the specification's RTL freeze table): the engine takes its handshake on the port copies of its ready flops, and in functional mode those copies are cleared with the engine, so that a transfer is taken only at an edge at which the port shows its ready output high. The function checks pass on it (bench, coverage, mutants, the AXI reset sweeps and the 14 reset runs on the RTL). Release 1.1 (tag `v1.1`, runs/release-1.1.rst) is the design with the AXI slave before the change and without the diodes at the SRAMs; release 1.0.2 (tag `v1.0.2`) has the clock structure before its revision.

The station (run station-antenna-1, flow of commit 1236676, runs/station-antenna-1.rst) has a diode beside every input pin of its four SRAMs, tied pins included, and beside every gate that an SRAM output drives (1,488 in all, placed before global routing by `flow/common/block_antennas.tcl`), since the SRAMs' abstract does not give the flow's antenna checker all the metal and gates inside them (Drumlin-TAS specification, Antennas). Its final GDS passes the project's GDS antenna check, which counts the metal and gates inside the SRAMs and every cell (`make antenna-check`): no gate over 220, one gate at 200.4 standing between the limit of 200 and 220. It has no clock-trunk wire on Metal1 to Metal3 (0.00 um), clean reserved-track and padding reports and `core_clk` at its registers 1.955 ns after the pin. `signoff run` gives **SIGNOFF OPEN** on it (28 checks pass; setup +0.273 ns and hold +0.046 ns over both modes and three corners): `electrical` fails at three pins of one net and stands on its pending row (below).

The top (run top-antenna-1, flows of commits 1236676 and 688980e, runs/top-antenna-1.rst) was routed clean from synthesis on the views of station-antenna-1, with 1,445 diodes beside the stations' input pins and the gates that their outputs drive, and then taken through six ECO rounds on the routed database (setup -0.105, +0.054, +0.151, +0.149, +0.140 and +0.162 ns on each round's own extraction, hold +0.018 to +0.022 ns). The fifth splits three clock leaves whose far registers saw slow clock edges; the sixth found no clock leaf over the kit's fanout limit of 8, counted as sign-off counts it with antenna diodes aside. Its final GDS, with the four stations and their SRAMs merged in, passes the GDS antenna check: no gate over 220, and three gates stand between the limit and 220 (200.1 and 200.9 at the top, and inside every station the gate that the station's own check lists at 200.4). The top has no clock-trunk wire on Metal1 to Metal3 (0.00 um), clean reserved-track and padding reports and `core_clk` at its registers 4.036 ns after the pin. `signoff run` gives SIGNOFF OPEN (29 checks pass, `levels` open on the station's row; setup +0.142 ns, hold +0.0054 ns, static drop 0.109% on VDD and 0.105% on VSS, worst clock-pin slew 95.3 ps). Flat timing across the hierarchy passes (functional setup +0.142 ns, hold +0.035 ns; +0.041 ns on the boundary path that sign-off reads at +0.0054 ns through the station's view).

Open items:
- The station's `electrical` check fails at three pins, on its pending row: `g_link[0].u_crossing/_476_/B` and `_486_/A` see 2.538 ns of slew against 2.507 ns at the slow corner, on the net `g_link[0].u_crossing/_032_`, whose `sg13g2_xnor2_1` driver was placed 816 um east of its loads (in the path from `release_crossing[5]` and `release_position[5]`). The station's ECO round read 2.52 ns against 2.51 ns there before its `repair_design`, which left the net unbuffered. A buffer on that net changes the station's views, so the top has to be laid out again after it; that did not fit in this run.
- Sign-off's `antenna` check reads the routed database with the blocks' abstracts, so it sees neither the metal nor the gates inside an SRAM or a station; the project's GDS antenna check (`make antenna-check`, `flow/reports/antenna/antenna_check.sh`, a stricter run-time copy of the kit's deck) stands in for it. That check lets a gate stand up to a ratio of 220 against the limit of 200 and lists it; on the final layouts the station has one such gate (200.4, the `GATE` input of a clock gate, which `check_antennas` reads at 199.17) and the top two more of its own (200.1 on `place8070` and 200.9 on `u_root_gate0/u_rx_reset/stage2`). No pending row can be written for it, since sign-off's `antenna` check passes.
- The block's abstract carries no antenna values, so the chip's antenna check does not count the gates inside the block on a net into one of its input pins (Drumlin-TAS integration notes, Antennas).
- The top's hold margin is thin: sign-off's worst hold is +0.0054 ns, from `u_station3/result_first[17]` into `u_sector_sort/first[17]` at the fast corner, read through the station's Liberty view. The flow's own final report read +0.0244 ns there (19 ps above sign-off); on setup it read +0.1638 ns on sign-off's worst endpoint (`u_regs/g_counter[35].low[5]`, +0.142 ns at sign-off), 22 ps above sign-off, just over the flow timer's target of about 20 ps.
- The base route and the first four ECO rounds of the top do not remove the copies of the port pins' access points that a detailed route can write back, which in run top-axi-6 had grown to 40,834 a pin by the fourth round and slowed every start of global routing; the fifth and sixth rounds remove any (none in top-antenna-1).
- Five mutants survive on reasons that no test at the ports can show, and the other survivors are equivalent at the ports (specification, Bench tests, Mutants); the bench may not reach inside the design.
- With `test_mode` high, the reset ports must change with the tester's setup and hold margins (Drumlin-TAS interface, Test mode; design review AX-8, AX-9, AX-17 and AX-18), and sign-off does not time the path from `core_rst_n` through a ready copy's clear into `request_valid`, beside the timed path through `core_open`; a master that is not reset with `axi_rst_n` loses a response that it held (AX-6). The bench tests of the AXI reset handling (`reset_held_response`, `test_mode_reads`, `test_mode_ready_drop`) use one register, the minimum reset length and one seed, `test_mode_reads` presents reads only, and `test_mode_ready_drop` uses one fall and two rise points and checks the take by the fourth AXI edge, not its edge (AX-19); the zero-delay sweeps of the slave alone (`tests/axi_sweep`) cover the reset edges around a handshake but keep 0.3 ns from every AXI edge.
- The station's views carry no derates on their check arcs and no driver slew at their inputs; flat timing covers the boundary (doc/design_review.rst, BT-3).

| target | limit | measured | run |
|---|---|---|---|
| station sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks pass; `electrical` fails at three pins (2.538 ns of slew against 2.507 ns, one net) and stands on its pending row; setup +0.273 ns and hold +0.046 ns over both modes and three corners; drc, lvs and routing clean, static drop 0.072% at most; the ECO's own report reads setup +0.275 ns and hold +0.027 ns | signoff on station-antenna-1 (`--record`) |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 29 checks pass, `levels` open on the station's row; setup +0.142 ns (functional, slow corner, `u_axi_slave/request_address[0]` into `u_regs/g_counter[35].low[5]`), hold +0.0054 ns (fast corner, station 3's `result_first[17]` into the sector sort, through the station's view); static drop 0.109% on VDD and 0.105% on VSS; worst clock-pin slew 95.3 ps at typical | signoff on top-antenna-1 (`--record`) |
| flat timing across the hierarchy | met | functional setup +0.142 ns, hold +0.035 ns at the fast corner (top-level path); +0.041 ns on the boundary path that sign-off reads at +0.0054 ns; shift-mode reset bound +1.117 ns | `make flat-timing` on station-antenna-1 and top-antenna-1 |
| flow timer against sign-off | within about 20 ps | setup 22 ps (`u_regs/g_counter[35].low[5]`, +0.1638 ns in the flow's report), over the target; hold 19 ps (`u_sector_sort/first[17]`, +0.0244 ns in the flow's report) | the sixth ECO round's own final report and sign-off on top-antenna-1 |
| records at full link rate handled | 100% | 100% | bench `test=workload` |
| release read to block output | at most 13 core cycles | 10 cycles | bench, every run that measures it |
| placed cells | about 85,000 | 122,503 at placement (4 x 26,380 + 16,983, tap cells included), with `RING_DEPTH` at its smallest allowed value of 160; 141,717 routed (4 x 30,328 + 20,405, fill and decap aside, antenna diodes included) | the placements of station-antenna-1 and top-antenna-1; sign-off's `placed_cells` on their final layouts |
| outline | station 1,522,000 um2, top 7,070,000 um2 | 3,049.92 by 498.96 um (1,521,788 um2) and 3,400.32 by 2,079.0 um (7,069,265 um2) | signoff `goals` |
| start utilization | station 53%, top 50% | station 53.2%, top 42.2% of the rows east of the stations; CI's placed-design check reads 53.0% at the station on its own measure | `make utilization` on the placements of station-antenna-1 and top-antenna-1; `make station-check` in CI |
| flops behind clock gates | at least 90% | station 97.4%; top 99.2% with the stations' flops (20,499 of 20,662) | `make gated-flops` on station-antenna-1 and top-antenna-1 |
| core clock insertion | about 2.0 ns in a station, about 3.5 ns to any register | 1.955 ns in the station; 4.036 ns to the top's own registers | `make clock-arrivals` on station-antenna-1 and top-antenna-1 |
| static IR drop | 2% in a station, 1% at the top | station 0.060% on VDD and 0.072% on VSS; top 0.109% on VDD and 0.105% on VSS | signoff on station-antenna-1 and top-antenna-1 |
| idle standard-cell power | at most 16% of full load | 8.26% (7.98 mW against 96.62 mW at the slow corner), routed netlists with SPEF | `make power-report` on station-antenna-1 and top-antenna-1 |
| mutants caught | 85% of 30, 70% of 20 in control | station 26 of 30 and 18 of 20; top 26 of 30 and 17 of 20 (27 of 30 on the RTL before commit 1c75607); every survivor is named in the specification (Bench tests, Mutants) | signoff `mutants` on station-antenna-1 and top-antenna-1 |
| reserved Metal5 tracks | no block wire | clean at both levels | `make rule-reports` on station-antenna-1 and top-antenna-1 |
| listed cells padded | all | 0 of 6,244 unpadded at the station, 0 of 3,994 at the top | same |
| clock trunks on Metal1 to Metal3 | none beyond a pin's via stack | 0.00 um at the station (194 trunk nets) and at the top (327) | same |
| scan shift through every chain | all 36 chains | all pass at 40 ns | `make scan` on station-antenna-1 and top-antenna-1 |
| reset and clock tests | every case of the specification's test plan | 14 runs pass on the RTL of commit 1c75607; on the netlists of station-antenna-1 and top-antenna-1, `reset_start`, `reset_ports`, `reset_fifo`, `reset_wake`, `reset_bus` and `resets` pass (304 to 1,552 s each), and `reset_cases` had not ended when this was written (all 7 passed on the netlists of station-trunk-7 and top-axi-6) | `tests/resets/run.sh netlist` (four at a time) |
| hand-off views | top's Liberty views within about 20 ps of the block on port paths; LEF pins as in the GDS | view check passes at every corner: no port over 20 ps, worst 12 ps (`scan_in[20]`, slow corner, setup); LEF check passes (pins, whole TopMetal1 supply pins, blockages, reserved Metal5 tracks open) | `make handoff-check` on top-antenna-1 |
| DRC, LVS | clean | clean at both levels | signoff on station-antenna-1 and top-antenna-1 |
| antennas in the GDS, inside the blocks | no gate over the limit of 200; up to 220 may stand | station: none over 220, one gate at 200.4; top with the stations merged in: none over 220, three gates at 200.1 to 200.9 | `make antenna-check` on station-antenna-1 and top-antenna-1 (runs/excerpts/antenna_*.txt) |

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

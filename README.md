# Drumlin-TAS

Drumlin-TAS is the trigger datapath of a barrel sector-collector ASIC, in IHP SG13G2 at 120.24 MHz. Sixteen drift-tube chamber links, four per station, deliver trigger primitives on a 125 MHz receive clock. Each record is aligned to its bunch crossing in a ring buffer of its own link, held in one of sixteen 512x32 two-port SRAMs, and released a programmed number of crossings later. A station sorter keeps the best two of each station, a sector sorter the best two of the sector, and the output stage sends them with their crossing once per crossing (every three core cycles). An AXI4-Lite slave holds the offsets, the latency and 48 per-link counters. The station partition `tas_station` is hardened once and placed four times in the top level `drumlin_tas`.

![Routed station partition](doc/images/tas_station_routed.png)

The picture shows the routed station `tas_station` from its final GDS (run station-trunk-5): the four SRAMs (yellow) along the north edge with their pins facing south into the channel, the write path in the west column, and the TopMetal1 supply stripes over the whole partition.

![Routed top level](doc/images/drumlin_tas_routed.png)

The routed top `drumlin_tas` (run top-eco-14, the fourth round of its ECO): the four stations stacked in the core, the top's own logic in the east column, and the link pins on the west edge.

## Status

**The design is not signed off.** The clock structure is being revised at both levels: trunks on Metal4 and Metal5 from every clock pin, a gate of its own at each SRAM port's clock pin, rails reaching TopMetal1 without Metal4 supply stripes, and a shorter core tree (specification, Clock trees and trunks and Power grid). The flow in this repository builds that structure. The last signed-off state is release 1.0.2 (commit 0045e32, tag `v1.0.2`, runs/release-1.0.2.rst): one uninterrupted `make signoff` from a clean clone in 3 h 28 min, and SIGNOFF PASS from `signoff run --release` at both levels, with the clock-trunk rule reports failing (10,984 um at the station and 11,403 um at the top on Metal1 to Metal3). Run top-eco-14 (commit 0e1dc0c) is one ECO round later on that station. RTL is frozen at commit 8df6b18, with three later changes (commits ca60e09, a6c8468 and 2e34357, the last the SRAM port clock gates), each listed with its report line in the specification.

The station rebuilt on the revised structure (run station-trunk-5, route stage of commit 4aa9522, runs/station-trunk-5.rst) has no clock-trunk wire on Metal1 to Metal3 (0.00 um, from 10,984 um), clean reserved-track and padding reports, `core_clk` at its registers 1.804 ns after the pin (2.49 ns in release 1.0.2), and its ECO's report at setup +0.371 ns and hold +0.021 ns. Its `signoff run` fails on `routing`, `lvs` and `drc`: holding the trunks as fixed wiring through the whole route left 28 shorts and 3 Metal2 spacings between trunks and other nets, which the router did not report; timing passes (setup +0.373 ns, hold +0.046 ns). The antenna and electrical misses of run station-trunk-3 are gone (fanout split in the tree step, load buffers and antenna repair in the ECO; run station-trunk-4). The top's route stage on the revised station (run top-trunk-3) ended with no trunk wire below Metal4 (from 11,403 um) and an `axi_clk` balance chain of 35 buffers (from 45); its final report then found the TopMetal1 pieces over two stations joined to nothing, which the grid step now fixes (commit 6035f8b). The top's final layout, ECO rounds, views and sign-off on the revised station are not yet built, so the top's figures below still come from run top-eco-14.

Open items:
- The 28 shorts and 3 Metal2 spacings between held trunks and other nets at the station (`signoff/pending`, routing, lvs and drc); the same route stage runs at the top. Runs station-trunk-3 and station-trunk-4, which released the trunks to the router after eight held iterations, had no shorts but left 30 to 46 um of trunk wire on Metal3.
- The top's rebuild on the revised station, its ECO rounds, views, sign-off and release 1.1.
- Clock-trunk wire on the top's final layout: 11,403 um (top-eco-14, before the trunk stage; `signoff/pending`).
- In run station-trunk-5 one trunk lost its wire while diodes were legalized for padding, and the router laid it again; it came back on Metal4 and Metal5, and the route stage's trunk check stops a run where it does not. The step that took the wire is not known.
- The router reports Metal1 spacing at pin vias on `sg13g2_buf_16` outputs of held trunks (1 left at the station, 8 at the top); the rule deck passed every such place it was given (runs station-trunk-3 and station-trunk-4).
- Scan shift, flat timing, the reset netlist tests and the hand-off checks have not been run on the rebuilt station; the table's figures for them come from release 1.0.2's station and top-eco-14.
- Five mutants survive on reasons that no test at the ports can show (specification, Bench tests, Mutants); the bench may not reach inside the design.
- The station's views carry no derates on their check arcs and no driver slew at their inputs; flat timing covers the boundary (doc/design_review.rst, BT-3).

| target | limit | measured | run |
|---|---|---|---|
| station sign-off | SIGNOFF PASS | SIGNOFF FAIL: routing (28 shorts), lvs (14 shorts) and drc (3 Metal2 spacings) between trunks held through the route and other nets, all pending; setup +0.373 ns and hold +0.046 ns over both modes and three corners; slack, equivalence, bench, gate-level simulation, mutants, IR and power pass; the ECO's own report reads setup +0.371 ns and hold +0.021 ns | signoff on station-trunk-5 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks; setup +0.132 ns, hold +0.010 ns at the fast corner | signoff on top-eco-14 |
| flat timing across the hierarchy | met | functional setup +0.132 ns, hold +0.041 ns at the fast corner; shift-mode reset bound +1.205 ns | `make flat-timing` on station-eco-4 and top-eco-14 |
| flow timer against sign-off | within about 20 ps | 7 ps on setup and 14 ps on hold at the worst endpoints; within 9 ps and 17 ps on the ten worst of the first ECO round | runs/top-route-3.rst |
| records at full link rate handled | 100% | 100% | bench `test=workload` |
| release read to block output | at most 13 core cycles | 10 cycles | bench, every run that measures it |
| placed cells | about 85,000 | 121,385 at first placement (4 x 26,297 + 16,197), with `RING_DEPTH` at its smallest allowed value of 160; 138,289 routed (4 x 29,030 + 22,169) | synth-depth, station-place-6, top-place-2; station-eco-4 and top-eco-14 |
| outline | station 1,522,000 um2, top 7,070,000 um2 | 3,049.92 by 498.96 um (1,521,788 um2) and 3,400.32 by 2,079.0 um (7,069,265 um2) | signoff `goals` |
| start utilization | station 53%, top 50% | station 53.2%, top 44.7% of the rows east of the stations | `flow/reports/utilization.tcl` on the placements of station-trunk-3 and top-trunk-3 |
| flops behind clock gates | at least 90% | station 97.4% (station-trunk-5); top 99.2% with the stations' flops (93.6% of the top's own, top-eco-14) | `make gated-flops` |
| core clock insertion | about 2.0 ns in a station, about 3.5 ns to any register | 1.804 ns in the station (station-trunk-5, was 2.49 ns); 5.02 ns at the top (top-eco-14, not yet rebuilt); the top's `axi_clk` balance chain is 35 buffers on the revised station (top-trunk-3, was 45) | `make clock-arrivals`; runs/top-trunk-3.rst |
| static IR drop | 2% in a station, 1% at the top | station 0.06% (station-trunk-3); top 0.77% (top-eco-14) | signoff |
| idle standard-cell power | at most 16% of full load | 9.95% (10.47 mW against 105.17 mW at the slow corner), routed netlists with SPEF | `make power-report` on station-eco-4 and top-eco-14 |
| mutants caught | 85% of 30, 70% of 20 in control | station 26 of 30 and 18 of 20; top 27 of 30 and 17 of 20; every survivor is named in the specification (Bench tests, Mutants) | signoff `mutants` at commit 0b41307 |
| reserved Metal5 tracks | no block wire | clean at both levels | `make rule-reports` on station-trunk-5 and top-eco-14 |
| listed cells padded | all | 0 of 6,244 unpadded at the station (station-trunk-5), 0 of 3,935 at the top (top-eco-14) | same |
| clock trunks on Metal1 to Metal3 | none beyond a pin's via stack | 0.00 um at the station (station-trunk-5, was 10,984 um); 11,403 um on the top's final layout (top-eco-14, before the trunk stage; miss), 0.00 um at the end of the rebuilt top's route stage (top-trunk-3) | same; route stage |
| scan shift through every chain | all 36 chains | all pass at 40 ns | `make scan` on station-eco-4 and top-eco-14 |
| reset and clock tests | every case of the specification's test plan | 14 runs pass on the RTL and 7 on the final netlists (among them `reset_cases` 1 and `resets` 1, which raises `test_mode`) | `tests/resets/run.sh`: RTL at commit 792dc6d; netlists of station-eco-4 and top-eco-14 at commit 0e1dc0c |
| hand-off views | top's Liberty views within about 20 ps of the block on port paths; LEF pins as in the GDS | LEF check passes (pins, supply pins, blockages, reserved Metal5 tracks open); every port within 13 ps at each corner | `make handoff-check` on top-eco-14 (handoff-views-4, commit 0e1dc0c) |
| DRC, LVS | clean | station: LVS fails on 14 shorts and DRC on 3 Metal2 spacings at the same places (station-trunk-5); top clean (top-eco-14) | signoff |

The placed cell count is 43% above the plan. Every unit is at full size, and the ring depth, which moves size most, is already at the smallest value allowed, so nothing more can be taken out without cutting function. The top is timed by sign-off against the station's Liberty views, written from the routed station one corner a session. Flat timing across the hierarchy is the project's own script (`make flat-timing`): it reads both netlists with sign-off's constraints, libraries and SPEF, and joins the two parts of each net that crosses a station's pin (`flow/reports/stitch_spef.py`).

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 PDK in `$PDK_ROOT`. `make model` also needs `rumur` (Debian package) and a C compiler.

## Test command

    make ci

This is what `.ci/run` calls. It runs `signoff lock`, the function checks (`lock,design,bench,mutants,coverage`) at both levels, the four-state check, the station's flow through placement with the placed-design check and the three rule reports, the station's placed timing views, the top's synthesis, and `signoff run --early` on the placed station and the synthesized top. It takes about 15 minutes on 15 cores.

## Make targets

| target | what it does |
|---|---|
| `ci` | the test command above |
| `signoff` | every level from a clean checkout to GDS, the hand-off views, `signoff run` on both levels (the station's beside the top's flow) and the project's own checks; about three and a half hours on eight cores (release 1.0.2) |
| `model` | the Murphi models of the ring (outside CI) |
| `rules` | the rule set and track file from the kit's LEF |
| `station-synth` ... `station-detail-route`, `station-route-final` | the station's flow by stage, to its routed GDS |
| `station-final` | the station's ECO stage on the routed database, whose result is the station's final layout |
| `top-eco` | the top's first ECO round (variant eco); `top-final` runs all four, whose last is the top's final layout |
| `station-views` | the station's LEF, Liberty and SPEF views, one corner a session |
| `top-synth` ... `top-final` | the top's flow by stage, to GDS |
| `top-views`, `handoff` | the top's views, and every hand-off file collected in `build/handoff` |
| `own-checks` | rule reports on both routed levels, scan shift, flat timing, gated flops, utilization, clock arrivals, idle power and the hand-off checks |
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

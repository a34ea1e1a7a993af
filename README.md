# Drumlin-TAS

Drumlin-TAS is the trigger datapath of a barrel sector-collector ASIC, in IHP SG13G2 at 120.24 MHz. Sixteen drift-tube chamber links, four per station, deliver trigger primitives on a 125 MHz receive clock. Each record is aligned to its bunch crossing in a ring buffer of its own link, held in one of sixteen 512x32 two-port SRAMs, and released a programmed number of crossings later. A station sorter keeps the best two of each station, a sector sorter the best two of the sector, and the output stage sends them with their crossing once per crossing (every three core cycles). An AXI4-Lite slave holds the offsets, the latency and 48 per-link counters. The station partition `tas_station` is hardened once and placed four times in the top level `drumlin_tas`.

![Routed station partition](doc/images/tas_station_routed.png)

The picture shows the routed station `tas_station` from its final GDS (run station-eco-4): the four SRAMs (yellow) along the north edge with their pins facing south into the channel, the write path in the west column, and the TopMetal1 supply stripes over the whole partition.

![Routed top level](doc/images/drumlin_tas_routed.png)

The routed top `drumlin_tas` (run top-eco-14, the fourth round of its ECO): the four stations stacked in the core, the top's own logic in the east column, and the link pins on the west edge.

## Status

**The design is not signed off.** `signoff run` gives SIGNOFF PASS at both levels and flat timing is met, but one of the project's own checks fails: the clock-trunk rule reports of both levels are not clean. It is listed below and in `signoff/pending`.

Release 1.0.2 is commit 0045e32 (tag `v1.0.2`), built from a clean clone by one uninterrupted `make signoff` in 3 h 28 min, and signed off with `signoff run --release` at both levels: SIGNOFF PASS at both (runs/release-1.0.2.rst). Its layouts are identical to those of runs station-eco-4 and top-eco-13, and its own checks failed on the trunk rule reports and on the view check of eight scan inputs. The top's final layout is now run top-eco-14, one ECO round later, which fixes that view check and which no release carries yet; its figures in the table come from the project build. Releases 1.0.1 (commit 19c8b70, runs/release-1.0.1.rst, `make signoff` in two calls) and 1.0 (commit 5a0c509, runs/release-1.0.rst) have the same layouts as 1.0.2.

Sign-off figures come from the runs named in the table: station-eco-4 for the station (commit 37fa462) and top-eco-14 for the top (commit 0e1dc0c, ECO round 4, which puts a buffer beside each of station 0's scan input ports, on the three rounds of top-eco-13 after run top-route-3). The station's whole `signoff` run ends in SIGNOFF PASS (30 checks) and the top's in SIGNOFF PASS (31 checks), with setup +0.132 ns and hold +0.010 ns over both modes and three corners, and DRC, LVS, antennas, electrical, IR and levels clean. Flat timing across the hierarchy, with both netlists and their extracted wires, is met in both modes at all three corners. RTL is frozen at commit 8df6b18, with two later changes in the register block (commits ca60e09 and a6c8468), each listed with its report line in the specification.

Open items:
- Clock-trunk wire on Metal1 to Metal3 at both levels, listed in `signoff/pending` (the detailed router's pin access; three attempts of different kinds are recorded in runs/station-trunk-2.rst).
- The station's views carry no derates on their check arcs and no driver slew at their inputs. The top was closed on them, so its sign-off is optimistic at the stations' inputs; flat timing, which carries every derate, covers the boundary (doc/design_review.rst, BT-3).

| target | limit | measured | run |
|---|---|---|---|
| station sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks; setup +0.164 ns, hold +0.046 ns over both modes and three corners | signoff on station-eco-4, run again with the bench of commit c67b83f |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks; setup +0.132 ns, hold +0.010 ns at the fast corner | signoff on top-eco-14 |
| flat timing across the hierarchy | met | functional setup +0.132 ns, hold +0.041 ns at the fast corner; shift-mode reset bound +1.205 ns | `make flat-timing` on station-eco-4 and top-eco-14 |
| flow timer against sign-off | within about 20 ps | 7 ps on setup and 14 ps on hold at the worst endpoints; within 9 ps and 17 ps on the ten worst of the first ECO round | runs/top-route-3.rst |
| records at full link rate handled | 100% | 100% | bench `test=workload` |
| release read to block output | at most 13 core cycles | 10 cycles | bench, every run that measures it |
| placed cells | about 85,000 | 121,385 at first placement (4 x 26,297 + 16,197), with `RING_DEPTH` at its smallest allowed value of 160; 138,289 routed (4 x 29,030 + 22,169) | synth-depth, station-place-6, top-place-2; station-eco-4 and top-eco-14 |
| outline | station 1,522,000 um2, top 7,070,000 um2 | 3,049.92 by 498.96 um (1,521,788 um2) and 3,400.32 by 2,079.0 um (7,069,265 um2) | signoff `goals` |
| start utilization | station 53%, top 50% | station 53.1%, top 44.2% of the rows east of the stations | `make utilization` on station-route-3 and top-route-3 |
| flops behind clock gates | at least 90% | station 97.4%, top 99.2% with the stations' flops (93.6% of the top's own) | `make gated-flops` on station-eco-4 and top-eco-14 |
| static IR drop | 2% in a station, 1% at the top | station 0.09%; top 0.77% | signoff on station-eco-4 and top-eco-14 |
| idle standard-cell power | at most 16% of full load | 9.95% (10.47 mW against 105.17 mW at the slow corner), routed netlists with SPEF | `make power-report` on station-eco-4 and top-eco-14 |
| mutants caught | 85% of 30, 70% of 20 in control | station 26 of 30 and 17 of 20; top 26 of 30 and 18 of 20 | signoff `mutants` |
| reserved Metal5 tracks | no block wire | clean at both levels | `make rule-reports-routed` on station-eco-4 and top-eco-14 |
| listed cells padded | all | 0 of 6,244 unpadded at the station, 0 of 3,935 at the top | same |
| clock trunks on Metal1 to Metal3 | none beyond a pin's via stack | 10,984 um at the station, 11,403 um at the top (misses) | same |
| scan shift through every chain | all 36 chains | all pass at 40 ns | `make scan` on station-eco-4 and top-eco-14 |
| reset and clock tests | every case of the specification's test plan | 14 runs pass on the RTL and 7 on the final netlists (among them `reset_cases` 1 and `resets` 1, which raises `test_mode`) | `tests/resets/run.sh`: RTL at commit 792dc6d; netlists of station-eco-4 and top-eco-14 at commit 0e1dc0c |
| hand-off views | top's Liberty views within about 20 ps of the block on port paths; LEF pins as in the GDS | LEF check passes (pins, supply pins, blockages, reserved Metal5 tracks open); every port within 13 ps at each corner | `make handoff-check` on top-eco-14 (handoff-views-4, commit 0e1dc0c) |
| DRC, LVS | clean | station clean; top clean | signoff on station-eco-4 and top-eco-14 |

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

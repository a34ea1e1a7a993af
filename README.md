# Drumlin-TAS

Drumlin-TAS is the trigger datapath of a barrel sector-collector ASIC, in IHP SG13G2 at 120.24 MHz. Sixteen drift-tube chamber links, four per station, deliver trigger primitives on a 125 MHz receive clock. Each record is aligned to its bunch crossing in a ring buffer of its own link, held in one of sixteen 512x32 two-port SRAMs, and released a programmed number of crossings later. A station sorter keeps the best two of each station, a sector sorter the best two of the sector, and the output stage sends them with their crossing once per crossing (every three core cycles). An AXI4-Lite slave holds the offsets, the latency and 48 per-link counters. The station partition `tas_station` is hardened once and placed four times in the top level `drumlin_tas`.

![Routed station partition](doc/images/tas_station_routed.png)

The picture shows the routed station `tas_station` from its final GDS (run station-trunk-7): the four SRAMs (yellow) along the north edge with their pins facing south into the channel, the write path in the west column, and the TopMetal1 supply stripes over the whole partition.

![Routed top level](doc/images/drumlin_tas_routed.png)

The routed top `drumlin_tas` (run top-axi-6, the sixth round of its ECO): the four stations stacked in the core, the top's own logic in the east column, and the link pins on the west edge.

## Status

**The design is not signed off on the current RTL.** Its final layouts give SIGNOFF PASS at both levels (`signoff run` on station-trunk-7 and top-axi-6 in the project build) and the project's own checks pass on them (figures and runs below), but the design is signed off only by a `make signoff` run from a clean checkout, and none has been run on this RTL; the last one passed on release 1.1. The AXI slave's handshake was changed after release 1.1 (commit 1c75607, listed in the specification's RTL freeze table): the engine takes its handshake on the port copies of its ready flops, and in functional mode those copies are cleared with the engine, so that a transfer is taken only at an edge at which the port shows its ready output high. The function checks pass on it (bench, coverage, mutants, the AXI reset sweeps and the 14 reset runs on the RTL). The top was laid out again from synthesis on that RTL (run top-axi-6, runs/top-axi.rst). The station's RTL did not change, and `signoff run` gives SIGNOFF PASS on station-trunk-7 with the current bench (30 checks). Release 1.1 (tag `v1.1`, runs/release-1.1.rst) is the same design with the AXI slave before the change; release 1.0.2 (tag `v1.0.2`) has the clock structure before its revision.

The station (run station-trunk-7, flow of commit 85e53df, runs/station-trunk-7.rst) has no clock-trunk wire on Metal1 to Metal3 (0.00 um, from 10,984 um in release 1.0.2), clean reserved-track and padding reports and `core_clk` at its registers 1.851 ns after the pin (2.49 ns in release 1.0.2). `signoff run` gives SIGNOFF PASS on it (30 checks; setup +0.381 ns and hold +0.042 ns over both modes and three corners).

The top (run top-axi-6, flow of commit 5221f9a) was routed clean from synthesis and then taken through six ECO rounds on the routed database. The fifth splits two clock leaves whose far registers saw slow clock edges; the sixth gives one register of a clock leaf that drove nine loads (seven registers and two antenna diodes, against the kit's fanout limit of 8) to its sibling leaf, and repairs the hold path that the fifth round's split left 0.0088 ns short. From the fifth round on, each round reads its databases without the copies of the port pins' access points that every detailed route writes back (40.8 million on the fourth round's result, which had made each start of global routing take 20 minutes or more). On top-axi-6 the top has no clock-trunk wire on Metal1 to Metal3 (0.00 um), clean reserved-track and padding reports, `core_clk` at its registers 3.915 ns after the pin, and `signoff run` gives SIGNOFF PASS (31 checks; setup +0.136 ns, hold +0.0008 ns, static drop 0.216%, worst clock-pin slew 142.4 ps). Flat timing across the hierarchy passes (hold +0.036 ns on the boundary path that sign-off reads at +0.0008 ns through the station's view).

Open items:
- The top's hold margin is thin. Sign-off's worst hold is +0.0008 ns, from `u_station3/result_first[7]` into `u_sector_sort/first[7]` at the fast corner, read through the station's Liberty view; flat timing reads +0.036 ns on the same path. The flow's own final report read +0.0227 ns there, 22 ps above sign-off, which is just over the flow timer's target of about 20 ps (setup differs by 19 ps, on `u_regs/response_data[5]`).
- The worst clock-pin slew at the top is 142.4 ps at the typical corner against sign-off's 150 ps (`u_sector_sort/first[47]`, behind the fifth ECO round's split buffer); release 1.1's was 104 ps.
- The base route and the first four ECO rounds still write the copies of the port pins' access points, so a rebuild from a clean checkout spends about 20 minutes more in the fourth round's antenna repair than the other rounds take; the layout does not depend on them, since each pin keeps its one point.
- Five mutants survive on reasons that no test at the ports can show, and the other survivors are equivalent at the ports (specification, Bench tests, Mutants); the bench may not reach inside the design.
- With `test_mode` high, the reset ports must change with the tester's setup and hold margins (Drumlin-TAS interface, Test mode; design review AX-8, AX-9, AX-17 and AX-18), and sign-off does not time the path from `core_rst_n` through a ready copy's clear into `request_valid`, beside the timed path through `core_open`; a master that is not reset with `axi_rst_n` loses a response that it held (AX-6). The bench tests of the AXI reset handling (`reset_held_response`, `test_mode_reads`, `test_mode_ready_drop`) use one register, the minimum reset length and one seed, `test_mode_reads` presents reads only, and `test_mode_ready_drop` uses one fall and two rise points and checks the take by the fourth AXI edge, not its edge (AX-19); the zero-delay sweeps of the slave alone (`tests/axi_sweep`) cover the reset edges around a handshake but keep 0.3 ns from every AXI edge.
- The station's views carry no derates on their check arcs and no driver slew at their inputs; flat timing covers the boundary (doc/design_review.rst, BT-3).

| target | limit | measured | run |
|---|---|---|---|
| station sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks; setup +0.381 ns and hold +0.042 ns over both modes and three corners; no short, rule deck clean; the ECO's own report reads setup +0.380 ns and hold +0.025 ns | signoff on station-trunk-7 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks; setup +0.136 ns (functional, slow corner, `u_axi_slave/request_address[0]` into `u_regs/response_data[5]`), hold +0.0008 ns (fast corner, station 3's `result_first[7]` into the sector sort, through the station's view); static drop 0.216% on VDD and 0.102% on VSS; worst clock-pin slew 142.42 ps at typical | signoff on top-axi-6 (second whole run; the first passed every check but `crossings`, whose entry still named the ready copies that `axi_rst_n` no longer clears, and `record`) |
| flat timing across the hierarchy | met | functional setup +0.136 ns, hold +0.036 ns at the fast corner (the boundary path that sign-off reads at +0.0008 ns); shift-mode reset bound +0.581 ns | `make flat-timing` on station-trunk-7 and top-axi-6 |
| flow timer against sign-off | within about 20 ps | setup 19 ps (`u_regs/response_data[5]`, +0.155 ns in the flow's report); hold 22 ps (`u_sector_sort/first[7]`, +0.0227 ns in the flow's report), over the target | the sixth ECO round's own final report and sign-off on top-axi-6 |
| records at full link rate handled | 100% | 100% | bench `test=workload` |
| release read to block output | at most 13 core cycles | 10 cycles | bench, every run that measures it |
| placed cells | about 85,000 | 122,458 at placement (4 x 26,380 + 16,938, tap cells included), with `RING_DEPTH` at its smallest allowed value of 160; 135,727 routed (4 x 28,811 + 20,483, fill and decap aside) | station-trunk-6's and top-axi-6's placements; station-trunk-7's and top-axi-6's final layouts |
| outline | station 1,522,000 um2, top 7,070,000 um2 | 3,049.92 by 498.96 um (1,521,788 um2) and 3,400.32 by 2,079.0 um (7,069,265 um2) | signoff `goals` |
| start utilization | station 53%, top 50% | station 53.2%, top 42.1% of the rows east of the stations; CI's placed-design check reads 53.0% at the station on its own measure | `make utilization` on the placements of the final layouts (station-trunk-6's, which station-trunk-7 routes, and top-axi-6's); `make station-check` on station-trunk-6's placement |
| flops behind clock gates | at least 90% | station 97.4% (station-trunk-7); top 99.2% with the stations' flops (20,499 of 20,662, top-axi-6) | `make gated-flops` |
| core clock insertion | about 2.0 ns in a station, about 3.5 ns to any register | 1.851 ns in the station (station-trunk-7, was 2.49 ns); 3.915 ns to the top's own registers (top-axi-6, was 5.02 ns before the clock revision); the top's `axi_clk` balance chain is 35 buffers | `make clock-arrivals`; runs/top-axi.rst |
| static IR drop | 2% in a station, 1% at the top | station 0.07% (station-trunk-7); top 0.216% on VDD and 0.102% on VSS (top-axi-6) | signoff |
| idle standard-cell power | at most 16% of full load | 8.23% (7.95 mW against 96.63 mW at the slow corner), routed netlists with SPEF | `make power-report` on station-trunk-7 and top-axi-6 |
| mutants caught | 85% of 30, 70% of 20 in control | station 26 of 30 and 18 of 20 (station-trunk-7's sign-off); top 26 of 30 and 17 of 20 (sign-off on top-axi-6; 27 of 30 on the RTL before commit 1c75607); every survivor is named in the specification (Bench tests, Mutants) | signoff `mutants` |
| reserved Metal5 tracks | no block wire | clean at both levels | `make rule-reports` on station-trunk-7 and top-axi-6 |
| listed cells padded | all | 0 of 6,244 unpadded at the station (station-trunk-7), 0 of 3,994 at the top (top-axi-6) | same |
| clock trunks on Metal1 to Metal3 | none beyond a pin's via stack | 0.00 um at the station (station-trunk-7, was 10,984 um) and at the top (top-axi-6, was 11,403 um before the clock revision) | same |
| scan shift through every chain | all 36 chains | all pass at 40 ns | `make scan` on station-trunk-7 and top-axi-6 |
| reset and clock tests | every case of the specification's test plan | 14 runs pass on the RTL of commit 1c75607; 7 pass on the netlists of station-trunk-7 and top-axi-6 | `tests/resets/run.sh` |
| hand-off views | top's Liberty views within about 20 ps of the block on port paths; LEF pins as in the GDS | view check passes at every corner: no port over 20 ps, worst 12 ps (`scan_in[16]`, slow corner, setup); LEF check passes (pins, whole TopMetal1 supply pins, blockages, reserved Metal5 tracks open) | `make handoff-check` on top-axi-6 |
| DRC, LVS | clean | clean at both levels | signoff on station-trunk-7 and top-axi-6 |

The placed cell count is 43% above the plan. Every unit is at full size, and the ring depth, which moves size most, is already at the smallest value allowed, so nothing more can be taken out without cutting function. The top is timed by sign-off against the station's Liberty views, written from the routed station one corner a session. Flat timing across the hierarchy is the project's own script (`make flat-timing`): it reads both netlists with sign-off's constraints, libraries and SPEF, and joins the two parts of each net that crosses a station's pin (`flow/reports/stitch_spef.py`).

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 PDK in `$PDK_ROOT`. `make model` also needs `rumur` (Debian package) and a C compiler.

## Test command

    make ci

This is what `.ci/run` calls. It runs `signoff lock`, the function checks (`lock,design,bench,mutants,coverage`) at both levels, the four-state check, the AXI slave's reset sweeps, the event counters' k-induction proof, the station's flow through placement with the placed-design check and the three rule reports, the station's placed timing views, the top's synthesis, and `signoff run --early` on the placed station and the synthesized top. It takes about 15 minutes on 15 cores.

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
- `flow/experiments/`: the scripts of the clock-tree study and of the trunk-routing attempts of runs/station-trunk-2.rst, which no layout of this repository needs. They are outside the build and CI, and run at commit 8a20c7f on the station databases that that commit builds.

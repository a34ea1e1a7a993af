# Drumlin-TAS

Drumlin-TAS is the trigger datapath of a barrel sector-collector ASIC, in IHP SG13G2 at 120.24 MHz. Sixteen drift-tube chamber links, four per station, deliver trigger primitives on a 125 MHz receive clock. Each record is aligned to its bunch crossing in a ring buffer of its own link, held in one of sixteen 512x32 two-port SRAMs, and released a programmed number of crossings later. A station sorter keeps the best two of each station, a sector sorter the best two of the sector, and the output stage sends them with their crossing once per crossing (every three core cycles). An AXI4-Lite slave holds the offsets, the latency and 48 per-link counters. The station partition `tas_station` is hardened once and placed four times in the top level `drumlin_tas`.

![Routed station partition](doc/images/tas_station_routed.png)

The picture shows the routed station `tas_station` from its final GDS (run station-trunk-7): the four SRAMs (yellow) along the north edge with their pins facing south into the channel, the write path in the west column, and the TopMetal1 supply stripes over the whole partition.

![Routed top level](doc/images/drumlin_tas_routed.png)

The routed top `drumlin_tas` (run top-axi-5, the fifth round of its ECO): the four stations stacked in the core, the top's own logic in the east column, and the link pins on the west edge.

## Status

**The design is not signed off on the current RTL.** The AXI slave's handshake was changed after release 1.1 (commit 1c75607, listed in the specification's RTL freeze table): the engine now takes its handshake on the port copies of its ready flops, and in functional mode those copies are cleared with the engine, so that a transfer is taken only at an edge at which the port shows its ready output high. The function checks pass on it (bench, coverage, mutants, the AXI reset sweeps and the 14 reset runs on the RTL). The top is being laid out again from synthesis on that RTL (run top-axi-6, runs/top-axi.rst); its sign-off and the project's own checks on it have not been run yet, so the last signed-off top, top-axi-5 of release 1.1 (tag `v1.1`, runs/release-1.1.rst), carries the RTL before the change. The station's RTL did not change, and `signoff run` gives SIGNOFF PASS on station-trunk-7 with the current bench (30 checks). Release 1.1 carries the clock structure revised after release 1.0.2 (trunks on Metal4 and Metal5 from every clock pin, a gate of its own at each SRAM port's clock pin, rails reaching TopMetal1 without Metal4 supply stripes, and a shorter core tree; specification, Clock trees and trunks and Power grid): a clean-clone `make signoff` of commit 92db2e4 rebuilt both levels to layouts identical to the project build's and gave SIGNOFF PASS at both levels, in the build and with `--release`. Release 1.0.2 (tag `v1.0.2`) is the earlier structure.

The station (run station-trunk-7, flow of commit 85e53df, runs/station-trunk-7.rst) has no clock-trunk wire on Metal1 to Metal3 (0.00 um, from 10,984 um in release 1.0.2), clean reserved-track and padding reports and `core_clk` at its registers 1.851 ns after the pin (2.49 ns in release 1.0.2). `signoff run` gives SIGNOFF PASS on it (30 checks; setup +0.381 ns and hold +0.042 ns over both modes and three corners).

The top was laid out again from synthesis on this station with the repaired AXI slave (run top-axi-4, commit af576cd), and one more ECO round on that layout is its final layout (run top-axi-5, commit 840f902, runs/top-axi.rst). That round moves three registers whose clock pins saw 150.6 ps at the typical corner to a buffer halfway along their 700 um clock leaf, and declares every TopMetal1 supply column whole as a pin; the IR-drop feed points are now read from the abstracts' supply pins, which adds the pair of columns in the west channel that the stripe plan did not give (the drop of top-axi-4 there, 1.91%, came from that omission). On top-axi-5 the top has no clock-trunk wire on Metal1 to Metal3 (0.00 um, from 11,403 um), clean reserved-track and padding reports, `core_clk` at its registers 3.973 ns after the pin (5.02 ns before), and `signoff run` gives SIGNOFF PASS (31 checks; setup +0.164 ns, hold +0.004 ns, static drop 0.13%, worst clock-pin slew 104 ps). Flat timing across the hierarchy passes (hold +0.029 ns at the boundary, where sign-off reads +0.004 ns through the station's view).

Open items:
- The relaid top has not reached a final layout. Its ECO rounds left setup at -0.083, -0.097, +0.127 and -0.045 ns on their own extraction (hold +0.020 to +0.023 ns), short on `u_axi_slave/request_address` into the `OFFSET[0]` word, and the fifth round was still running; from the fourth round's detailed routing on, each start of global routing spends 20 minutes or more in the router's pin setup (over 80 minutes in the fifth round's antenna repair), for a cause not yet found (runs/top-axi.rst, top-axi-6). Sign-off, the views, the own checks and the reset runs on its netlist follow it.
- Release 1.1's own checks stopped at the idle-power report when the machine's session ended, so that build has no exit status for them; rule reports, scan, flat timing, gated flops, utilization and clock arrivals had passed there (runs/release-1.1.rst).
- The top's views of top-axi-6, and the hand-off view check on them, have not been made. With the views now written with the SDC's driver at the clock ports, the check passes on top-axi-5's layout at every corner (run handoff-views-5: no port over 20 ps, worst 17 ps on `scan_in[23]` at the slow corner, every `out_*` port within 3 ps, where release 1.1's views were 20.3 ps late).
- Five mutants survive on reasons that no test at the ports can show, and the other survivors are equivalent at the ports (specification, Bench tests, Mutants); the bench may not reach inside the design.
- With `test_mode` high, the reset ports must change with the tester's setup and hold margins (Drumlin-TAS interface, Test mode; design review AX-8, AX-9, AX-17 and AX-18), and sign-off does not time the path from `core_rst_n` through a ready copy's clear into `request_valid`, beside the timed path through `core_open`; a master that is not reset with `axi_rst_n` loses a response that it held (AX-6). The bench tests of the AXI reset handling (`reset_held_response`, `test_mode_reads`, `test_mode_ready_drop`) use one register, the minimum reset length and one seed, `test_mode_reads` presents reads only, and `test_mode_ready_drop` uses one fall and two rise points and checks the take by the fourth AXI edge, not its edge (AX-19); the zero-delay sweeps of the slave alone (`tests/axi_sweep`) cover the reset edges around a handshake but keep 0.3 ns from every AXI edge.
- The station's views carry no derates on their check arcs and no driver slew at their inputs; flat timing covers the boundary (doc/design_review.rst, BT-3).

| target | limit | measured | run |
|---|---|---|---|
| station sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks; setup +0.381 ns and hold +0.042 ns over both modes and three corners; no short, rule deck clean; the ECO's own report reads setup +0.380 ns and hold +0.025 ns | signoff on station-trunk-7 |
| top sign-off | SIGNOFF PASS | not run on the current RTL; on release 1.1's RTL (top-axi-5): SIGNOFF PASS, 31 checks; setup +0.164 ns (functional, slow corner), hold +0.004 ns (fast corner, station 3's `result_second[29]` into the sector sort, through the station's view); static drop 0.130% on VDD and 0.108% on VSS; worst clock-pin slew 104.06 ps at typical | signoff on top-axi-5 (second whole run; the first passed every check but `record`, whose figures were top-eco-14's) |
| flat timing across the hierarchy | met | functional setup +0.164 ns, hold +0.029 ns at the fast corner (the boundary path that sign-off reads at +0.004 ns); shift-mode reset bound +0.722 ns | `make flat-timing` on station-trunk-7 and top-axi-5 |
| flow timer against sign-off | within about 20 ps | 7 ps on setup and 14 ps on hold at the worst endpoints; within 9 ps and 17 ps on the ten worst of the first ECO round | runs/top-route-3.rst |
| records at full link rate handled | 100% | 100% | bench `test=workload` |
| release read to block output | at most 13 core cycles | 10 cycles | bench, every run that measures it |
| placed cells | about 85,000 | 121,385 at first placement (4 x 26,297 + 16,197), with `RING_DEPTH` at its smallest allowed value of 160; 135,957 routed (4 x 28,811 + 20,713) | synth-depth, station-place-6, top-place-2; signoff on station-trunk-7 and top-axi-5 |
| outline | station 1,522,000 um2, top 7,070,000 um2 | 3,049.92 by 498.96 um (1,521,788 um2) and 3,400.32 by 2,079.0 um (7,069,265 um2) | signoff `goals` |
| start utilization | station 53%, top 50% | station 53.2%, top 43.1% of the rows east of the stations; CI's placed-design check reads 53.0% at the station on its own measure | `make utilization` on the placements of the final layouts (station-trunk-6's, which station-trunk-7 routes, and top-axi-4's); `make station-check` on station-trunk-6's placement |
| flops behind clock gates | at least 90% | station 97.4% (station-trunk-7); top 99.2% with the stations' flops (20,499 of 20,662, top-axi-5) | `make gated-flops` |
| core clock insertion | about 2.0 ns in a station, about 3.5 ns to any register | 1.851 ns in the station (station-trunk-7, was 2.49 ns); 3.973 ns to the top's own registers (top-axi-5, was 5.02 ns); the top's `axi_clk` balance chain is 35 buffers (was 45) | `make clock-arrivals`; runs/top-axi.rst |
| static IR drop | 2% in a station, 1% at the top | station 0.07% (station-trunk-7); top 0.130% on VDD and 0.108% on VSS (top-axi-5) | signoff |
| idle standard-cell power | at most 16% of full load | 8.18% (7.89 mW against 96.56 mW at the slow corner), routed netlists with SPEF | `make power-report` on station-trunk-7 and top-axi-5 |
| mutants caught | 85% of 30, 70% of 20 in control | station 26 of 30 and 18 of 20 (station-trunk-7's sign-off); top 26 of 30 and 17 of 20 (function checks on commit 1c75607; 27 of 30 before it); every survivor is named in the specification (Bench tests, Mutants) | signoff `mutants` |
| reserved Metal5 tracks | no block wire | clean at both levels | `make rule-reports` on station-trunk-7 and top-axi-5 |
| listed cells padded | all | 0 of 6,244 unpadded at the station (station-trunk-7), 0 of 3,994 at the top (top-axi-5) | same |
| clock trunks on Metal1 to Metal3 | none beyond a pin's via stack | 0.00 um at the station (station-trunk-7, was 10,984 um) and at the top (top-axi-5, was 11,403 um) | same |
| scan shift through every chain | all 36 chains | all pass at 40 ns | `make scan` on station-trunk-7 and top-axi-5 |
| reset and clock tests | every case of the specification's test plan | 14 runs pass on the RTL of commit 1c75607; 7 pass on the netlists of station-trunk-7 and top-axi-5 (release 1.1's RTL) (a first run of the list stopped `reset_cases` 1 at the old limit of 3,600 s) | `tests/resets/run.sh` |
| hand-off views | top's Liberty views within about 20 ps of the block on port paths; LEF pins as in the GDS | on top-axi-5's layout with the current view scripts: view check passes, no port over 20 ps at any corner, worst 17 ps (`scan_in[23]`, slow); LEF check passes (pins, whole TopMetal1 supply pins, blockages, reserved Metal5 tracks open); not run on top-axi-6 | run handoff-views-5; `make handoff-check` on top-axi-5 |
| DRC, LVS | clean | clean at both levels | signoff on station-trunk-7 and top-axi-5 |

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
| `top-eco` | the top's first ECO round (variant eco); `top-final` runs all five, whose last is the top's final layout |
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

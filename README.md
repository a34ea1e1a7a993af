# Drumlin-TAS

Drumlin-TAS is the trigger datapath of a barrel sector-collector ASIC, in IHP SG13G2 at 120.24 MHz. Sixteen drift-tube chamber links, four per station, deliver trigger primitives on a 125 MHz receive clock. Each record is aligned to its bunch crossing in a ring buffer of its own link, held in one of sixteen 512x32 two-port SRAMs, and released a programmed number of crossings later. A station sorter keeps the best two of each station, a sector sorter the best two of the sector, and the output stage sends them with their crossing once per crossing (every three core cycles). An AXI4-Lite slave holds the offsets, the latency and 48 per-link counters. The station partition `tas_station` is hardened once and placed four times in the top level `drumlin_tas`.

![Routed station partition](doc/images/tas_station_routed.png)

The picture shows the routed station `tas_station` from its final GDS (run station-eco-1): the four SRAMs (yellow) along the north edge with their pins facing south into the channel, the write path in the west column, and the TopMetal1 supply stripes over the whole partition.

## Status

The design is **not signed off**. RTL is frozen at commit 8df6b18. The station is routed to GDS and has had a whole `signoff` run; the top is routed with the station's final views, and its whole `signoff` run is recorded under runs/. Each known miss is listed in `signoff/pending`.

The top's sign-off run (run top-route-1) passes equivalence, RTL comparison, the netlist bench, LVS, routing, antennas, the supply grid, power and electrical checks; it misses setup by 1.194 ns on 18 clock-gate enables fed by the AXI slave and hold by 0.086 ns at the fast corner on 41 station-to-sorter paths. No ECO has been run on the top yet. The scan shift check passes through all 36 chains of the routed netlists.

| target | limit | measured | run |
|---|---|---|---|
| setup, station, every mode, slow/typical/fast, extracted | met | met (39 of 39 slack items) | signoff on station-eco-1 |
| hold, station, same | met | met | signoff on station-eco-1 |
| setup and hold, top | met | setup -1.194 ns (18 endpoints), hold -0.086 ns at the fast corner (41 endpoints) | signoff on top-route-1 |
| records at full link rate handled | 100% | 100% | bench `test=workload` |
| release read to block output | at most 13 core cycles | 10 cycles | bench, every run that measures it |
| placed cells | about 85,000 | 121,385 at first placement (4 x 26,297 + 16,197), with `RING_DEPTH` at its smallest allowed value of 160 | synth-depth, station-place-6, top-place-2 |
| start utilization | station 53%, top 50% | station 53.1%, top 40.1% of the rows | `make utilization` on station-route-3 and top-route-1 |
| flops behind clock gates | at least 90% | station 97.4%, top 99.2% with the stations' flops | `make gated-flops` on station-eco-1 and top-route-1 |
| static IR drop | 2% in a station, 1% at the top | station 0.09% (sign-off `ir`); top see run top-route-1 | signoff |
| idle standard-cell power | at most 16% of full load | 8.90% (9.25 mW against 103.96 mW at the slow corner), routed netlists with SPEF | `make power-report` on top-route-1 |
| mutants caught | 85% of 30, 70% of 20 in control | station passes; top 25 of 30 (miss) | signoff `mutants` |
| reserved Metal5 tracks | no block wire | clean at both levels | `make rule-reports-routed` on station-eco-1 and top-route-1 |
| listed cells padded | all | 0 of 6,244 unpadded at the station, 0 of 3,859 at the top | same |
| clock trunks on Metal1 to Metal3 | none beyond a pin's via stack | 10,992 um at the station, 10,075 um at the top (misses) | same |
| flat timing across the hierarchy | met | setup -0.940 ns, hold -0.112 ns (miss) | `make flat-timing` on top-route-1 |
| scan shift through every chain | all 36 chains | all pass at 40 ns | `make scan` on top-route-1 |
| DRC, LVS | clean | station: both clean; top: LVS clean, DRC about 4,200 markers along the stations' east and north edges (miss) | signoff on station-eco-1 and top-route-1 |

The placed cell count is 43% above the plan. Every unit is at full size, and the ring depth, which moves size most, is already at the smallest value allowed, so nothing more can be taken out without cutting function. The top is timed by sign-off against the station's Liberty views, written from the routed station one corner a session; flat timing across the hierarchy is the project's own script (`make flat-timing`).

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 PDK in `$PDK_ROOT`. `make model` also needs `rumur` (Debian package) and a C compiler.

## Test command

    make ci

This is what `.ci/run` calls. It runs `signoff lock`, the function checks (`lock,design,bench,mutants,coverage`) at both levels, the four-state check, the station's flow through placement with the placed-design check and the three rule reports, the station's placed timing views, the top's synthesis, and `signoff run --early` on the placed station and the synthesized top. It takes about 15 minutes on 15 cores. The top's mutant figure is a listed miss, so its check reports OPEN.

## Make targets

| target | what it does |
|---|---|
| `ci` | the test command above |
| `signoff` | every level from a clean checkout to GDS, the hand-off views, `signoff run` on both levels and the project's own checks; it takes hours |
| `model` | the Murphi models of the ring (outside CI) |
| `rules` | the rule set and track file from the kit's LEF |
| `station-synth` ... `station-detail-route`, `station-route-final` | the station's flow by stage, to its routed GDS |
| `station-final` | the station's ECO stage on the routed database, whose result is the station's final layout |
| `station-views` | the station's LEF, Liberty and SPEF views, one corner a session |
| `top-synth` ... `top-final` | the top's flow by stage, to GDS |
| `top-views`, `handoff` | the top's views, and every hand-off file collected in `build/handoff` |
| `own-checks` | rule reports on both routed levels, scan shift, flat timing, gated flops, utilization, clock arrivals and idle power |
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

# Drumlin-TAS

Drumlin-TAS is the trigger datapath of a barrel sector-collector ASIC, in IHP SG13G2 at 120.24 MHz. Sixteen drift-tube chamber links, four per station, deliver trigger primitives on a 125 MHz receive clock. Each record is aligned to its bunch crossing in a ring buffer of its own link, held in one of sixteen 512x32 two-port SRAMs, and released a programmed number of crossings later. A station sorter keeps the best two of each station, a sector sorter the best two of the sector, and the output stage sends them with their crossing once per crossing (every three core cycles). An AXI4-Lite slave holds the offsets, the latency and 48 per-link counters. The station partition `tas_station` is hardened once and placed four times in the top level `drumlin_tas`.

![Placed station partition](doc/images/tas_station_placed.png)

The picture shows `tas_station` after placement (run `station-place-6`): the four SRAMs (dark) along the north edge with their pins facing south, the write path (blue: FIFOs, cyan: crossing computations) at the west edge, each ring (orange) below its SRAM, and the station sorter (magenta) in the channel.

## Status

The design is **not signed off**. Both levels have RTL, a bench that passes all twelve runs, constraints by mode and a flow, and both are placed at full size on the designed floorplan with setup met at the slow corner. The station has also been taken through its clock tree and global route with no overflow (run station-route-1). Detailed routing, GDS, the top's clock tree and routing, the hand-off views and a whole `signoff` run have not been done, and RTL freeze is not declared. Each known miss is listed in `signoff/pending`.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner, placed, ideal clocks | 8.316 ns, slack no worse than -0.42 ns at placement | station +0.403 ns, top +0.442 ns | station-place-6, top-place-2 |
| receive clock, same conditions | 8.0 ns | station +1.352 ns, top +0.580 ns | station-place-6, top-place-2 |
| records at full link rate handled | 100% | 100% | bench `test=workload` |
| release read to block output | at most 13 core cycles | 10 cycles | bench, every run that measures it |
| placed cells | about 85,000 | 121,385 (4 x 26,297 + 16,197), with `RING_DEPTH` at its smallest allowed value of 160 | synth-depth, station-place-6, top-place-2 |
| station start utilization | 53% | 52.9% of 0.892 mm2 | station-place-6 |
| flops behind clock gates | at least 90% | 97.7% station, 93.7% top (generic synthesis of the RTL) | RTL of commit 64ce4ec |
| mutants caught | 85% of 30, 70% of 20 in control | station 26 of 30 and 17 of 20; top 25 of 30 (miss) and 17 of 20 | CI function checks |
| setup and hold in every mode at both corners, routed | met | not measured | |
| static IR drop | 3% per rail (2% station, 1% top) | not measured | |
| idle power | at most 16% of full load | not measured | |
| rule reports (trunks, reserved tracks, padding) | empty on the routed design | empty on the placed station; not run on a routed design | CI flow |

The placed cell count is 43% above the plan. Every unit is at full size, and the ring depth, which moves size most, is already at the smallest value allowed, so nothing more can be taken out without cutting function. Figures from placement rest on ideal clocks and estimated wire parasitics. The top's figure is timed against the station's Liberty view and leaves out paths inside the stations.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 PDK in `$PDK_ROOT`. `make model` also needs `rumur` (Debian package) and a C compiler.

## Test command

    make ci

This is what `.ci/run` calls. It runs `signoff lock`, the function checks (`lock,design,bench,mutants`) at both levels, the four-state check, the station's flow through placement with the placed-design check and the three rule reports, the station's timing views, the top's synthesis, and `signoff run --early` on the placed station and the synthesized top. It takes about 15 minutes on 15 cores. The top's mutant figure is a listed miss, so its check reports OPEN.

## Make targets

| target | what it does |
|---|---|
| `ci` | the test command above |
| `model` | the Murphi models of the ring (outside CI) |
| `rules` | the rule set and track file from the kit's LEF |
| `station-synth`, `station-floorplan`, `station-place`, `station-route`, `station-detail-route` | the station's flow by stage |
| `station-check` | floorplan and scan targets held on the placed station |
| `station-views` | the station's LEF and Liberty views, one corner a session |
| `top-synth`, `top-floorplan`, `top-place` | the top's flow by stage |
| `rule-reports` | the three rule reports (`ODB=` for another database) |
| `early` | `signoff run --early` on both levels |
| `signoff` | every level from a clean checkout, then `signoff run` on both; it stops where the top's routing stages are still missing |

## Documents

- `doc/specification.rst`: the plan, with floorplan, clocking, resets and budgets.
- `doc/interface.rst`: ports, registers, timing and the outcome wherever requests meet.
- `doc/ring_protocol.rst`: the ring's ordering rules and their model checking.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `runs/`: the run table and a record of each run that decided something.

# Drumlin-TAS

Drumlin-TAS is the trigger datapath of a barrel sector-collector ASIC, in IHP SG13G2 at 120.24 MHz. Sixteen drift-tube chamber links, four per station, deliver trigger primitives on a 125 MHz receive clock. Each record is aligned to its bunch crossing in a ring buffer of its own link, held in one of sixteen 512x32 two-port SRAMs, and released a programmed number of crossings later. A station sorter keeps the best two of each station, a sector sorter the best two of the sector, and the output stage sends them with their crossing once per crossing (every three core cycles). An AXI4-Lite slave holds the offsets, the latency and 48 per-link counters. The station partition `tas_station` is hardened once and placed four times in the top level `drumlin_tas`.

![Placed station partition](doc/images/tas_station_placed.png)

The picture shows `tas_station` after placement (run `station-place-6`): the four SRAMs (dark) along the north edge with their pins facing south, the write path (blue: FIFOs, cyan: crossing computations) at the west edge, each ring (orange) below its SRAM, and the station sorter (magenta) in the channel.

## Status

The design is **not signed off**. Both levels have RTL, a bench that passes, constraints by mode and a flow; the station is placed at full size. Routing, GDS and a whole `signoff` run have not been done. Each known miss is listed in `signoff/pending`.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock | 120.24 MHz (8.316 ns) | see runs/runs.csv | |
| records at full link rate handled | 100% | 100% | bench `test=workload` |
| release read to block output | at most 13 core cycles | 10 cycles | bench, all runs that measure it |
| cells | about 85,000 placed | see below | |
| flops behind clock gates | at least 90% | 97.7% (station), 93.7% (top), generic synthesis | RTL at commit 64ce4ec |
| setup and hold, every mode, three clocks | met | not yet measured after routing | |
| static IR drop | 3% per rail (2% station, 1% top) | not measured | |
| idle power | at most 16% of full load | not measured | |
| rule reports (trunks, reserved tracks, padding) | empty | placed database only | |

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 PDK in `$PDK_ROOT`. `make model` also needs `rumur` (Debian package) and a C compiler.

## Test command

    make ci

This is what `.ci/run` calls. It runs `signoff lock`, the function checks (`lock,design,bench,mutants`) at both levels, the four-state check, the station's flow through placement with its checks, and `signoff run --early` on both levels.

## Make targets

| target | what it does |
|---|---|
| `ci` | the test command above |
| `model` | the Murphi models of the ring (outside CI) |
| `rules` | the rule set and track file from the kit's LEF |
| `station-synth`, `station-floorplan`, `station-place`, `station-route` | the station's flow by stage |
| `station-check` | floorplan and scan targets held on the placed station |
| `station-views` | the station's LEF and Liberty views, one corner a session |
| `top-synth`, `top-floorplan`, `top-place` | the top's flow by stage |
| `rule-reports` | the three rule reports (`ODB=` for another database) |
| `early` | `signoff run --early` on both levels |

## Documents

- `doc/specification.rst`: the plan, with floorplan, clocking, resets and budgets.
- `doc/interface.rst`: ports, registers, timing and the outcome wherever requests meet.
- `doc/ring_protocol.rst`: the ring's ordering rules and their model checking.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `runs/`: the run table and a record of each run that decided something.

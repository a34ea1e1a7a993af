include = "signoff/drumlin_tas.limits.toml"
design = "design.json"

[files]
synth = "build/drumlin_tas/results/ihp-sg13g2/drumlin_tas/base/1_2_yosys.v"
odb = "build/drumlin_tas/results/ihp-sg13g2/drumlin_tas/base/6_final.odb"
gds = "build/drumlin_tas/results/ihp-sg13g2/drumlin_tas/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/drumlin_tas.func.sdc", "flow/constraints/drumlin_tas.scan.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/drumlin_tas.shift.sdc", "flow/constraints/drumlin_tas.scan.sdc"]

# the chip's pad-side buffers drive every input and load every output
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "tas_station"
lef = "build/tas_station/views/tas_station.lef"
gds = "build/tas_station/results/ihp-sg13g2/tas_station/base/6_final.gds"
lib = { slow = "build/tas_station/views/tas_station_slow.lib", fast = "build/tas_station/views/tas_station_fast.lib" }

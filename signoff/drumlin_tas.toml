include = ["signoff/drumlin_tas.limits.toml", "signoff/drumlin_tas.sources.toml"]
design = "design.json"
# axi_clk is core_clk divided by two outside the block, with rising edges aligned
related_clocks = [["core_clk", "axi_clk"]]
# four placed stations and their SRAMs make the flat layout large
patience = 3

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
gds = "build/tas_station/results/ihp-sg13g2/tas_station/eco/6_final.gds"
lib = { slow = "build/tas_station/views/tas_station_slow.lib", typical = "build/tas_station/views/tas_station_typ.lib", fast = "build/tas_station/views/tas_station_fast.lib" }

# the orbit start comes from the chip's timing decoder on core_clk, registered at the east edge
[[timing.port]]
name = ["orbit_start"]
input_ns = [0.0, 3.3]

# scan ports, about half a shift period's worth of the core cycle on each side
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 4.0]

# shift mode keeps the functional budgets on the ports, against its 40 ns clocks
[[timing.port]]
name = ["link_*"]
modes = ["shift"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]

# scan flops are swapped in after the floorplan and the chains stitched to the RTL's scan ports after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow, so the RTL's scan outputs are tied low and its scan inputs unread"

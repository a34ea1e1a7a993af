include = ["signoff/drumlin_tas.limits.toml", "signoff/drumlin_tas.sources.toml"]
design = "design.json"
# axi_clk is core_clk divided by two outside the block, with rising edges aligned
related_clocks = [["core_clk", "axi_clk"]]
# four placed stations and their SRAMs make the flat layout large
patience = 3

[files]
synth = "build/drumlin_tas/results/ihp-sg13g2/drumlin_tas/base/1_2_yosys.v"
odb = "build/drumlin_tas/results/ihp-sg13g2/drumlin_tas/eco6/6_final.odb"
gds = "build/drumlin_tas/results/ihp-sg13g2/drumlin_tas/eco6/6_final.gds"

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

# AXI bits that the register map does not use
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot[0]", "s_axi_awprot[1]", "s_axi_awprot[2]", "s_axi_arprot[0]", "s_axi_arprot[1]", "s_axi_arprot[2]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "registers are 32-bit aligned and writable in their low 16 bits only (Drumlin-TAS interface, Registers); protection is not decoded"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so the low response bit is always 0"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_station*.wake_pending"]
reason = "each station's pending flag, a receive-domain flop, through a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_axi_slave.u_core_sync.stage1", "u_regs_reset.u_sync.stage1"]
modes = ["func"]
reason = "the core reset's level is sampled as data by two-flop synchronizers, which tell the AXI slave and the register reset sequencer that a core reset has begun"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n"]
to = ["u_root_gate*.u_core_gate.u_gate.GATE", "u_root_gate*.u_rx_gate.u_gate.GATE"]
modes = ["func"]
reason = "a reset opens the root gates at once; the gate's latch holds its enable while the clock is high, so an early opening only passes clock edges to logic that is in reset"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n"]
to = ["u_station*.core_rst_n", "u_station*.rx_rst_n"]
modes = ["func"]
reason = "passed to the stations, whose own reset synchronizers release them; the station's sign-off checks those"

# the AXI slave's port copies of its valid flops
[[crossing]]
scheme = "other"
from = ["axi_rst_n"]
to = ["u_axi_slave.s_axi_bvalid", "u_axi_slave.s_axi_rvalid"]
modes = ["func"]
reason = "cleared at once by axi_rst_n so that the port shows no response during the reset, and released by the engine's synchronized reset two or three AXI edges after the port rises; their data inputs are the engine's own flops' next values, so the release edge never comes from the port. In this mode axi_rst_n reaches no other flop's clear and no data input but its synchronizer's: the ready copies, on which the engine takes its handshake, are cleared with the engine"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a synchronizer in each domain that it reaches"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "with test_mode high the reset ports drive the flops directly, past the synchronizers, and scan patterns hold them still"

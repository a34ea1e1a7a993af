include = ["signoff/tas_station.limits.toml", "signoff/tas_station.sources.toml"]
design = "designs/tas_station.json"

[files]
synth = "build/tas_station/results/ihp-sg13g2/tas_station/base/1_2_yosys.v"
odb = "build/tas_station/results/ihp-sg13g2/tas_station/eco/6_final.odb"
gds = "build/tas_station/results/ihp-sg13g2/tas_station/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/tas_station.func.sdc", "flow/constraints/tas_station.scan.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tas_station.shift.sdc", "flow/constraints/tas_station.scan.sdc"]

# the top drives every station input from a buffer and loads every output with one
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# port budgets, derived from the top's: the link budget of 3.6 ns plus 0.3 ns for the top's port buffer and
# west-channel wire, and about half of a core cycle on each side of the registered east boundary
[[timing.port]]
name = ["link_*"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = ["timer_*", "cfg_*", "scan_in*", "scan_en", "test_mode"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["event_*", "result_*", "wake_*", "scan_out*"]
output_ns = [0.0, 4.0]

# scan flops are swapped in after the floorplan and the chains stitched to the RTL's scan ports after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow, so the RTL's scan outputs are tied low and its scan inputs unread"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_link[*].u_fifo.read_gray", "g_link[*].u_fifo.write_gray", "g_link[*].u_fifo.write_pointer"]
reason = "link FIFO pointers in Gray code through two-flop synchronizers; synthesis merges the top bit of each write Gray count with the binary pointer's, so that register feeds a first stage too"

[[crossing]]
scheme = "qualified"
from = ["g_link[*].u_fifo.g_entry[*].entry_data"]
to = ["g_link[*].u_fifo.pop_record"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a synchronizer in each domain that it reaches"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n"]
modes = ["shift"]
reason = "with test_mode high the reset ports drive the flops directly, past the synchronizers, and scan patterns hold them still"

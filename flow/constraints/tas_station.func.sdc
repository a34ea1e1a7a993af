source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 8.316 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# receive clock
create_clock -name rx_clk -period 8.0 [get_ports rx_clk]
set_clock_uncertainty -setup 0.25 [get_clocks rx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rx_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test controls
# held low in functional mode; the flow sets FLOW_TEST_FREE to leave them free, so that shift paths get hold repair
if {![info exists ::env(FLOW_TEST_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
# timing views are written without the driver, which write_timing_model would count into every arc
if {![info exists ::env(FLOW_VIEW)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.01 [all_outputs]

# links
# 3.6 ns at the top's link ports, plus 0.3 ns for the top's port buffer and west-channel wire
set links [get_ports {link_valid[*] link_data[*]}]
set_input_delay {*}[at_mean_arrival rx_clk] -max 3.9 $links
set_input_delay {*}[at_mean_arrival rx_clk] -min 0.0 $links
set_output_delay {*}[at_mean_arrival rx_clk] -max 4.0 [get_ports wake_pending]
set_output_delay {*}[at_mean_arrival rx_clk] -min 0.0 [get_ports wake_pending]

# timer, configuration, events and results
# the top registers both sides of the boundary, so each side gets about half of a core cycle
set east_inputs [get_ports {timer_* cfg_*}]
set_input_delay {*}[at_mean_arrival core_clk] -max 4.0 $east_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 $east_inputs
set east_outputs [get_ports {event_* result_* wake_busy}]
set_output_delay {*}[at_mean_arrival core_clk] -max 4.0 $east_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0.0 $east_outputs

# resets
# asserted with no relation to any clock and released through synchronizers; bound to one receive period
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rx_rst_n core_rst_n}]
set_false_path -hold -from [get_ports {rx_rst_n core_rst_n}]

# clock crossings
# the link FIFOs pass Gray pointers through two-flop synchronizers; bound each to one receive period
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

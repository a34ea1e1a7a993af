source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# AXI clock
# driven by the tester at the shift rate
create_clock -name axi_clk -period 40.0 [get_ports axi_clk]
set_clock_uncertainty -setup 0.4 [get_clocks axi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axi_clk]
set_clock_uncertainty -setup 0.4 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 0.4 -from [get_clocks axi_clk] -to [get_clocks core_clk]

# receive clock
create_clock -name rx_clk -period 40.0 [get_ports rx_clk]
set_clock_uncertainty -setup 0.25 [get_clocks rx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rx_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test controls
# scan shift: clock gates open, reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
# timing views are written without the driver, which write_timing_model would count into every arc
if {![info exists ::env(FLOW_VIEW)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.02 [all_outputs]

# links
set links [get_ports {link_valid[*] link_data[*]}]
set_input_delay {*}[at_mean_arrival rx_clk] -max 3.6 $links
set_input_delay {*}[at_mean_arrival rx_clk] -min 0.0 $links

# outputs and orbit start
set_output_delay {*}[at_mean_arrival core_clk] -max 3.3 [get_ports out_*]
set_output_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports out_*]
set_input_delay {*}[at_mean_arrival core_clk] -max 3.3 [get_ports orbit_start]
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports orbit_start]

# AXI4-Lite
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}[at_mean_arrival axi_clk] -max 8.3 $axi_inputs
set_input_delay {*}[at_mean_arrival axi_clk] -min 0.0 $axi_inputs
set_output_delay {*}[at_mean_arrival axi_clk] -max 8.3 $axi_outputs
set_output_delay {*}[at_mean_arrival axi_clk] -min 0.0 $axi_outputs

# resets
# asserted with no relation to any clock and released through synchronizers; bound to one receive period
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rx_rst_n core_rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rx_rst_n core_rst_n axi_rst_n}]

# clock crossings
# wake_pending leaves each station on rx_clk and is synchronized on core_clk; bound it to one receive period
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

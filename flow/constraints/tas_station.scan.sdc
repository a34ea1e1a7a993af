# receive-domain chains
foreach chain {0 1 2} {
  set_input_delay {*}[at_mean_arrival rx_clk] -max 4.0 [get_ports scan_in[$chain]]
  set_input_delay {*}[at_mean_arrival rx_clk] -min 0.0 [get_ports scan_in[$chain]]
  set_output_delay {*}[at_mean_arrival rx_clk] -max 4.0 [get_ports scan_out[$chain]]
  set_output_delay {*}[at_mean_arrival rx_clk] -min 0.0 [get_ports scan_out[$chain]]
}

# core-domain chains
foreach chain {3 4 5 6 7} {
  set_input_delay {*}[at_mean_arrival core_clk] -max 4.0 [get_ports scan_in[$chain]]
  set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports scan_in[$chain]]
  set_output_delay {*}[at_mean_arrival core_clk] -max 4.0 [get_ports scan_out[$chain]]
  set_output_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports scan_out[$chain]]
}

# test controls
# static in every mode, but timed against both clocks so that the flow buffers them like data
foreach port {scan_en test_mode} {
  set_input_delay {*}[at_mean_arrival core_clk] -max 4.0 [get_ports $port]
  set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports $port]
  set_input_delay {*}[at_mean_arrival rx_clk] -max 4.0 -add_delay [get_ports $port]
  set_input_delay {*}[at_mean_arrival rx_clk] -min 0.0 -add_delay [get_ports $port]
}

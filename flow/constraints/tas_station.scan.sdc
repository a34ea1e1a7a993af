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
# sign-off holds them by case analysis in every mode, so they carry a delay only for the checks on ports
if {![info exists ::env(FLOW_TEST_FREE)]} {
  foreach port {scan_en test_mode} {
    set_input_delay {*}[at_mean_arrival core_clk] -max 4.0 [get_ports $port]
    set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports $port]
  }
}

# The flow leaves them free so that shift paths get hold repair. They settle long before any shift
# edge, so they get a plain bound instead of a budget on one clock, which would make them crossings.
if {[info exists ::env(FLOW_TEST_FREE)]} {
  set_input_delay {*}[at_mean_arrival core_clk] 0.0 [get_ports {scan_en test_mode}]
  set_max_delay 8.0 -from [get_ports {scan_en test_mode}]
  set_false_path -hold -from [get_ports {scan_en test_mode}]
}

# station chains: the first three of each station on rx_clk, the other five on core_clk
for {set station 0} {$station < 4} {incr station} {
  for {set chain 0} {$chain < 8} {incr chain} {
    set clock [expr {$chain < 3 ? "rx_clk" : "core_clk"}]
    set index [expr {8 * $station + $chain}]
    set_input_delay {*}[at_mean_arrival $clock] -max 4.0 [get_ports scan_in[$index]]
    set_input_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports scan_in[$index]]
    set_output_delay {*}[at_mean_arrival $clock] -max 4.0 [get_ports scan_out[$index]]
    set_output_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports scan_out[$index]]
  }
}

# the top's own chains
foreach {index clock} {32 core_clk 33 core_clk 34 axi_clk 35 rx_clk} {
  set_input_delay {*}[at_mean_arrival $clock] -max 4.0 [get_ports scan_in[$index]]
  set_input_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports scan_in[$index]]
  set_output_delay {*}[at_mean_arrival $clock] -max 4.0 [get_ports scan_out[$index]]
  set_output_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports scan_out[$index]]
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
# The bound leaves out clock latency, the reference pin's included, because the station pins that they
# reach are also timed against the gated receive clock, whose latency has nothing to do with when the port
# changes.
if {[info exists ::env(FLOW_TEST_FREE)]} {
  set_input_delay -clock core_clk 0.0 [get_ports {scan_en test_mode}]
  set_max_delay 8.0 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
  set_false_path -hold -from [get_ports {scan_en test_mode}]
}

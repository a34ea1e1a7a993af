# worst paths of a placed database at one corner
set corner $::env(CORNER)
set level $::env(LEVEL)
set results $::env(RESULTS)

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $results/3_place.odb
read_sdc $results/3_place.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

foreach clock {core_clk rx_clk axi_clk} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    continue
  }
  set path [lindex [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 1] 0]
  if {$path ne ""} {
    puts "WNS $level $corner $clock [format %.3f [get_property $path slack]]"
  }
}
report_wns
report_tns
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

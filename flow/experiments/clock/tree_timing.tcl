foreach name {ODB SDC} {
  if {![info exists ::env($name)]} {
    puts "TREE TIMING FAIL $name is not set"
    exit 1
  }
}

# both corners, as the flow repairs them
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
foreach corner {slow fast} {
  puts "$corner:"
  report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end
}

# clock and hold cells
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match clkbuf* $name] || [string match delay* $name]} {
    dict incr counts "clock $master"
  } elseif {[string match hold* $name]} {
    dict incr counts "hold $master"
  }
}
dict for {key count} $counts {
  puts "$key $count"
}
puts "TREE TIMING DONE"

# slew that the chip's clock driver gives at each clock port, for the top's views
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
unset -nocomplain ::env(FLOW_VIEW)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# extracted as the view's own corner is
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set factor [dict get {slow 1.11 typ 1.0 fast 0.89} $::env(CORNERS)]
adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
write_spef $::env(VIEWS_DIR)/clock_slews_$::env(CORNERS).spef
read_spef $::env(VIEWS_DIR)/clock_slews_$::env(CORNERS).spef

set stream [open $::env(VIEWS_DIR)/clock_slews_$::env(CORNERS).tcl w]
foreach clock [all_clocks] {
  set port [lindex [get_property $clock sources] 0]
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  set slew 0
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  if {$slew <= 0} {
    utl::error FLW 64 "no slew found at the loads of [get_full_name $port]"
  }
  puts $stream [format "set_input_transition %.4f \[get_ports %s\]" $slew [get_full_name $port]]
  utl::info FLW 63 [format "%s: %.4f ns from sg13g2_buf_4" [get_full_name $port] $slew]
}
close $stream

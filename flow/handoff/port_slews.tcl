# slew that the chip's sg13g2_buf_4 gives at each input port, for the top's views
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
write_spef $::env(VIEWS_DIR)/port_slews_$::env(CORNERS).spef
read_spef $::env(VIEWS_DIR)/port_slews_$::env(CORNERS).spef

# An arc of the view has no index for the slew at its input, so every arc is written for the slew that the
# driver gives into the port's extracted net. With an ideal edge the first cell was up to 75 ps faster
# than with the driver (scan_in[21], slow corner).
set stream [open $::env(VIEWS_DIR)/port_slews_$::env(CORNERS).tcl w]
set count 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach side {max min} {
      set slew [get_property $port slew_${side}_$edge]
      if {$slew eq "" || $slew <= 0} {
        utl::error FLW 64 "no $side $edge slew at $name"
      }
      puts $stream [format "set_input_transition -%s -%s %.4f \[get_ports {%s}\]" $edge $side $slew $name]
    }
  }
  incr count
}
close $stream
utl::info FLW 63 "$count input ports: driver slews written at the $::env(CORNERS) corner"

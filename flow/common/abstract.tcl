# one corner a session, so that each view keeps its own clock-to-output
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set corner $::env(CORNERS)
file mkdir $::env(VIEWS_DIR)

# A routed source is extracted here for the view's corner. The kit's extraction rules are nominal, so the
# slow and fast views scale resistance and capacitance by 11% either way, as sign-off's corners do.
if {$::env(ABSTRACT_SOURCE) eq "6_final"} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set factor [dict get {slow 1.11 typ 1.0 fast 0.89} $corner]
  adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
  write_spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.spef
  read_spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
# the top lays its TopMetal1 stripes over the station's supply pins, so that layer keeps only the pins
if {$corner eq "slow"} {
  set lef $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef
  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set section ""
  foreach line $lines {
    if {[regexp {^\s*(OBS|PIN|END)\M} $line -> word]} {
      set section $word
    } elseif {[regexp {^\s*LAYER (\S+)} $line -> layer] && $section eq "OBS"} {
      set section [expr {$layer eq "TopMetal1" ? "skip" : "OBS"}]
    }
    if {$section ne "skip"} {
      lappend kept $line
    }
  }
  set file [open $lef w]
  puts -nonewline $file [join $kept \n]
  close $file
}

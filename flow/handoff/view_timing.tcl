set side $::env(SIDE)
set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out

# libraries
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set memory_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner_name.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$memory_corner.lib

# the block from its layout, with its SPEF and the station views, or its own view in a wrapper
if {$side eq "block"} {
  read_liberty $::env(STATION_LIB)
  read_db $::env(ODB)
  sta::redirect_string_begin
  read_spef $::env(SPEF)
  set spef_log [sta::redirect_string_end]
  set spef_warnings [regexp -all -line {^\[?WARNING|^Warning} $spef_log]
  if {$spef_warnings} {
    puts $spef_log
    error "$spef_warnings warnings from read_spef"
  }
} else {
  read_liberty $::env(VIEW_LIB)
  read_verilog $::env(WRAPPER)
  link_design drumlin_tas_wrapper
  if {[llength [get_cells -filter "ref_name == drumlin_tas" *]] != 1} {
    error "the wrapper holds no drumlin_tas from the view"
  }
}

# The same SDC files are read in both sessions. With the tree not yet declared built, the port delays count
# from the clock edge at the port, so both sessions see the same external times.
unset -nocomplain ::env(FLOW_TEST_FREE) ::env(FLOW_VIEW) ::clock_tree_built
sta::redirect_string_begin
set failed [catch {
  foreach file $::env(SDC) {
    uplevel #0 [list source $file]
  }
} message]
set sdc_log [sta::redirect_string_end]
if {$failed} {
  error "constraints: $message"
}
foreach line [split $sdc_log \n] {
  if {[regexp {^(Error|Warning|\[ERROR|\[WARNING)} $line] && ![regexp {1010} $line]} {
    error "constraints: $line"
  }
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation

# worst setup and hold of every port path that an input or output delay bounds
set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
set stream [open $out/ports.tsv w]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach {path_side check} {max setup min hold} {
    set worst ""
    foreach end [find_timing_paths $direction $port -path_delay $path_side -group_path_count 1 -endpoint_path_count 1] {
      if {[$end is_path_delay] || [$end is_unconstrained]} {
        continue
      }
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set other [expr {$direction eq "-from" ? [get_full_name [$end pin]] : [get_full_name [get_property $end startpoint]]}]
        set worst [list $slack [$end check_role] [get_name [$end target_clk]] $other]
      }
    }
    if {$worst ne ""} {
      lassign $worst slack role clock other
      puts $stream [join [list $name $check [format %.4f $slack] $role $clock $other] \t]
    }
  }
}
close $stream
puts "SESSION FINISHED"

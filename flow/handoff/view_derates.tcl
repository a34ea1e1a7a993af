# Setup and hold arcs of the top's timing view, with on-chip variation
#
# write_timing_model leaves the SDC's timing derates out of its arcs. A clock-to-output arc gets them back
# where the view is used, since it is a cell delay there, but a setup or hold arc is a timing check and
# does not: an input's setup arc read 0.44 ns short of the block's derated paths (s_axi_wvalid, slow
# corner). This session times every input's worst check to each clock with the derates and without, on
# the view's own SPEF, and writes the difference for flow/handoff/apply_derates.py.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
set corner $::env(CORNERS)

# port delays count from the clock edge at the port, as the view's arcs do
read_sdc $::env(FLOW_SDC)
source $::env(VIEWS_DIR)/port_slews_$corner.tcl
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.spef
set_clock_latency -source 0 [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}

# worst slack of each input, clock and check kind
proc worst_checks {inputs} {
  set worst {}
  foreach port $inputs {
    set name [get_full_name $port]
    foreach side {max min} {
      foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 200 -endpoint_path_count 1] {
        if {[$end is_path_delay] || [$end is_unconstrained]} {
          continue
        }
        set role [$end check_role]
        if {[string match *setup* $role]} {
          set kind setup
        } elseif {[string match *hold* $role]} {
          set kind hold
        } elseif {$role in {recovery removal}} {
          set kind $role
        } else {
          continue
        }
        set clock [get_full_name [lindex [get_property [$end target_clk] sources] 0]]
        set slack [sta::time_sta_ui [$end slack]]
        set key [list $name $clock $kind]
        if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
          dict set worst $key $slack
        }
      }
    }
  }
  return $worst
}

set derated [worst_checks $inputs]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set plain [worst_checks $inputs]

set stream [open $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.derates w]
dict for {key slack} $derated {
  if {![dict exists $plain $key]} {
    error "[join $key { }] is timed with the derates but not without"
  }
  puts $stream [join [concat $key [format %.4f [expr {[dict get $plain $key] - $slack}]]] \t]
}
close $stream
utl::info FLW 62 "[dict size $derated] input checks timed with and without the derates at the $corner corner"

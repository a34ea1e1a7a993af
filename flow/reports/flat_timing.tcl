set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set constraints $::env(CONSTRAINTS)
set estimate [expr {$::env(TOP_SPEF) eq "" && $::env(STATION_SPEF) eq ""}]
file mkdir $out

# libraries
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set memory_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$memory_corner.lib

# netlists
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(STATION_NETLIST)
sta::redirect_string_begin
set unlinked [catch {link_design -no_black_boxes drumlin_tas} message]
set link_log [sta::redirect_string_end]
puts -nonewline $link_log
if {[regexp -line {^Warning.*} $link_log warning]} {
  set message $warning
  set unlinked 1
}
if {$unlinked} {
  error "drumlin_tas not linked: $message"
}

set station_names {}
foreach station [get_cells -filter "ref_name == tas_station" *] {
  lappend station_names [get_full_name $station]
}
set station_names [lsort $station_names]
if {[llength $station_names] != 4} {
  error "expected four tas_station instances in the top, found [llength $station_names]: $station_names"
}
puts "stations: $station_names"

# parasitics
if {!$estimate} {
  sta::redirect_string_begin
  read_spef $::env(TOP_SPEF)
  foreach station $station_names {
    read_spef -path $station $::env(STATION_SPEF)
  }
  set spef_log [sta::redirect_string_end]
  set spef_warnings [regexp -all -line {^Warning} $spef_log]
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set stream [open $out/annotation.rpt w]
  puts $stream $spef_log
  puts $stream $annotation
  close $stream
  puts "$spef_warnings warnings from read_spef"
  if {![regexp {Found \d+ unannotated} $annotation]} {
    error "report_parasitic_annotation gave no count of unannotated drivers"
  }

  # Outputs left open (clock-tree dummy loads, unused SRAM outputs) and unused input ports have no net in
  # the SPEF, so only drivers whose net reaches another pin are counted. A name that can't be found back
  # is counted too.
  set unannotated {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
      set net [get_nets -quiet -of_objects $driver]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      lappend unannotated $name
      continue
    }
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend unannotated $name
    }
  }
  set stream [open $out/annotation.rpt a]
  puts $stream "[llength $unannotated] unannotated drivers with a load: [lrange $unannotated 0 19]"
  close $stream
  puts "[llength $unannotated] unannotated drivers with a load"
}

# constraints
# The flow's variables change what the SDC sets, so they are cleared to read it exactly as sign-off does.
unset -nocomplain ::env(FLOW_TEST_FREE) ::env(FLOW_VIEW)
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $constraints/drumlin_tas.$mode.sdc
read_sdc $constraints/drumlin_tas.scan.sdc
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log

# Any warning from the SDC fails the run, except that core_clk and rx_clk share no period. Those paths
# belong to the crossings, which the comparison with the station's exceptions below accounts for.
foreach line [split $sdc_log \n] {
  if {[regexp {^(Error|Warning)} $line] && ![string match "Warning 1010:*" $line]} {
    error "constraints of $mode: $line"
  }
}
set_propagated_clock [all_clocks]

# The stations bound their read-pointer synchronizers from core_clk to rx_clk. The top's own constraints
# can't name those paths, since the top sees a station as a block, so the flat run adds the same bound.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

sta::redirect_string_begin
check_setup -verbose
set setup_log [string trim [sta::redirect_string_end]]
set stream [open $out/check_setup.rpt w]
puts $stream $setup_log
close $stream

# slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]

report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 > $out/hold.rpt

# paths across the station boundary
set boundary_pins {}
foreach station $station_names {
  foreach pin [get_pins $station/*] {
    lappend boundary_pins $pin
  }
}

proc worst_through {pins side} {
  set worst ""
  foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no timed path crosses the station boundary"
  }
  return $worst
}

set boundary_setup [worst_through $boundary_pins max]
set boundary_hold [worst_through $boundary_pins min]
report_checks -through $boundary_pins -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 > $out/boundary_setup.rpt
report_checks -through $boundary_pins -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 > $out/boundary_hold.rpt

# station exceptions
# The station's SDC is evaluated in a separate interpreter that only records its exceptions, so that
# nothing in it reaches the timer.
set reader [interp create]
$reader eval {
  set exceptions {}
  proc unknown {args} {}
  proc source {args} {}
  proc at_mean_arrival {clock} {
    return [list -clock $clock]
  }
  proc get_clocks {args} {
    return [list clocks [lindex $args end]]
  }
  proc get_ports {args} {
    return [list ports [lindex $args end]]
  }
  proc set_max_delay {args} {
    lappend ::exceptions [list max_delay $args]
  }
  proc set_false_path {args} {
    lappend ::exceptions [list false_path $args]
  }
  proc set_case_analysis {value objects} {
    lappend ::exceptions [list case_analysis [list $value $objects]]
  }
}
foreach file [list tas_station.$mode.sdc tas_station.scan.sdc] {
  set stream [open $constraints/$file]
  $reader eval [read $stream]
  close $stream
}
set exceptions [$reader eval {set exceptions}]
interp delete $reader

proc option {words name} {
  set index [lsearch -exact $words $name]
  if {$index < 0} {
    return ""
  }
  return [lindex $words [expr {$index + 1}]]
}

# Path ends that a station exception reaches in the flat design, by clock or through the station's pins.
# Each is kept as {endpoint check bound slack}, because the next find_timing_paths frees the path ends.
proc station_ends {stations words side} {
  lassign [option $words -from] from_kind from_names
  lassign [option $words -to] to_kind to_names
  if {$from_kind eq "clocks"} {
    set query [list -from [get_clocks $from_names]]
    if {$to_kind eq "clocks"} {
      lappend query -to [get_clocks $to_names]
    }
    set patterns {}
    foreach station $stations {
      lappend patterns $station/*
    }
  } elseif {$from_kind eq "ports"} {
    set pins {}
    foreach station $stations {
      foreach port $from_names {
        lappend pins {*}[get_pins $station/$port]
      }
    }
    set query [list -through $pins]
    set patterns *
  } else {
    error "station exception not understood: $words"
  }
  set found {}
  foreach end [find_timing_paths {*}$query -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set name [get_full_name [$end pin]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        if {[$end is_path_delay]} {
          set check "path delay"
          set bound [sta::time_sta_ui [expr {[$end data_required_time] + [$end margin]}]]
        } else {
          set check "[get_name [$end target_clk]] [$end check_role]"
          set bound ""
        }
        lappend found [list $name $check $bound [sta::time_sta_ui [$end slack]]]
        break
      }
    }
  }
  return $found
}

# station exceptions against the top's
set gaps 0
set coverage {}
foreach exception $exceptions {
  lassign $exception kind words
  switch $kind {
    max_delay {
      set limit [lindex $words [lsearch -regexp $words {^[0-9.]+$}]]
      set ends [station_ends $station_names $words max]
      set loose {}
      foreach end $ends {
        lassign $end name check bound slack
        if {$bound eq "" || $bound > $limit + 0.001} {
          lappend loose $end
        }
      }
      set verdict [expr {[llength $loose] || ![llength $ends] ? "NOT COVERED" : "covered"}]
      lappend coverage "$verdict: set_max_delay $words: [llength $ends] station endpoints, [llength $loose] of them not bounded by $limit ns"
    }
    false_path {
      set side [expr {"-hold" in $words ? "min" : ("-setup" in $words ? "max" : "min_max")}]
      set ends [station_ends $station_names $words $side]
      set loose $ends
      set verdict [expr {[llength $loose] ? "NOT COVERED" : "covered"}]
      lappend coverage "$verdict: set_false_path $words: [llength $loose] station endpoints still checked"
    }
    case_analysis {
      lassign $words value objects
      lassign $objects object_kind names
      set loose {}
      foreach station $station_names {
        foreach port $names {
          foreach pin [get_pins -of_objects [get_nets $station/$port]] {
            set seen [sta::pin_sim_logic_value $pin]
            if {$seen ne $value} {
              lappend loose [list [get_full_name $pin] "logic value $seen" "" 0.0]
            }
          }
        }
      }
      set verdict [expr {[llength $loose] ? "NOT COVERED" : "covered"}]
      lappend coverage "$verdict: set_case_analysis $value $names: [llength $loose] station pins at another value"
    }
  }
  foreach end [lrange [lsort -real -index 3 $loose] 0 9] {
    lassign $end name check bound slack
    lappend coverage [format "  %-64s %-24s bound %-6s slack %.3f" $name $check [expr {$bound eq "" ? "-" : $bound}] $slack]
  }
  if {$verdict ne "covered"} {
    incr gaps
  }
}
set stream [open $out/station_constraints.rpt w]
puts $stream [join $coverage \n]
close $stream
puts [join $coverage \n]

# verdict
set failures {}
if {$setup_wns < 0} {
  lappend failures setup
}
if {$hold_wns < 0} {
  lappend failures hold
}
if {!$estimate && [llength $unannotated]} {
  lappend failures "[llength $unannotated] unannotated drivers"
}
if {!$estimate && $spef_warnings} {
  lappend failures "$spef_warnings SPEF warnings"
}
if {$gaps > 0} {
  lappend failures "$gaps station constraints not covered"
}
if {[llength $failures]} {
  set verdict FAIL
} elseif {$estimate} {
  set verdict ESTIMATE
} else {
  set verdict PASS
}
set line [format "%-5s %-4s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %9.3f  boundary setup %7.3f hold %7.3f  %s" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $boundary_setup $boundary_hold $verdict]
if {[llength $failures]} {
  append line " ([join $failures {, }])"
}
if {$estimate} {
  append line " (no parasitics)"
}
puts $line
set stream [open $out/summary.txt w]
puts $stream $line
close $stream
if {$verdict eq "FAIL"} {
  exit 1
}

set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set root $::env(ROOT)
file mkdir $out

# libraries, as sign-off reads them for the corner
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set memory_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner_name.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$memory_corner.lib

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

set stations {}
foreach instance [get_cells -filter "ref_name == tas_station" *] {
  lappend stations [get_full_name $instance]
}
set stations [lsort $stations]
if {[llength $stations] != 4} {
  error "expected four tas_station instances in the top, found [llength $stations]: $stations"
}
puts "stations: $stations"

# parasitics
# The Verilog reader keeps the '/' in the flow's instance names escaped, so sign-off's SPEF, which divides
# names with '|', is read with the network's own divider left at '/'. A net that crosses a station's pin
# takes the top's parasitics, which end at the pin and leave the net with no wire, so the boundary SPEF
# (flow/reports/stitch_spef.py) is read last: it holds each such net with the station's part joined at the pin.
proc read_parasitics {} {
  sta::redirect_string_begin
  read_spef $::env(TOP_SPEF)
  foreach station $::stations {
    read_spef -path $station $::env(STATION_SPEF)
  }
  read_spef $::env(BOUNDARY_SPEF)
  return [sta::redirect_string_end]
}

set spef_log [read_parasitics]
set spef_warnings [regexp -all -line {^Warning} $spef_log]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set stream [open $out/annotation.rpt w]
puts $stream "top: $::env(TOP_SPEF)\nstation: $::env(STATION_SPEF)"
puts $stream $spef_log
puts $stream $annotation
close $stream
puts "$spef_warnings warnings from read_spef"
if {![regexp {Found \d+ unannotated} $annotation]} {
  error "report_parasitic_annotation gave no count of unannotated drivers"
}

# Outputs left open (clock-tree dummy loads, unused SRAM outputs) and unused input ports have no net in the
# SPEF, so only drivers whose net reaches another pin are counted. A name that can't be found back is counted too.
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

# station constraints as written
# Each SDC is run in an interpreter of its own that records the constraint commands and their objects,
# so that the station's can be set on the station's pins in the flat design. A bus index such as
# scan_in[$chain] reaches unknown as a command and is given back in brackets, as the timer does.
proc record {files} {
  set reader [interp create]
  $reader eval {
    set calls {}
    proc source {args} {}
    proc at_mean_arrival {clock} { return [list -clock $clock] }
    proc get_ports {args} { return [list ports [lindex $args end]] }
    proc get_clocks {args} { return [list clocks [lindex $args end]] }
    proc all_inputs {} { return {ports inputs} }
    proc all_outputs {} { return {ports outputs} }
    proc unknown {args} {
      if {[llength $args] == 1 && [regexp {^[0-9*:]+$} [lindex $args 0]]} {
        return "\[[lindex $args 0]\]"
      }
      lappend ::calls $args
      return ""
    }
  }
  foreach file $files {
    set stream [open $file]
    $reader eval [read $stream]
    close $stream
  }
  set calls [$reader eval {set calls}]
  interp delete $reader
  return $calls
}

unset -nocomplain ::env(FLOW_TEST_FREE) ::env(FLOW_VIEW)
set station_calls [record $::env(STATION_SDC)]
set top_calls [record $::env(SDC)]

proc option {words name} {
  set index [lsearch -exact $words $name]
  if {$index < 0} {
    return ""
  }
  return [lindex $words [expr {$index + 1}]]
}

# leaf pins that a station port reaches inside the station
proc station_loads {station port} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $station/$port]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  return $loads
}

# station clock entries shut
# The SDC's port budgets count from the mean clock arrival at the registers. Sign-off at the top sees a
# station as a macro, which the mean leaves out, so the stations' clock pins are shut while the SDC is read
# and the mean, with its reference register, is the top's own.
set clock_ports {}
foreach call $station_calls {
  if {[lindex $call 0] eq "create_clock"} {
    lassign [lindex $call end] kind names
    lappend clock_ports {*}$names
  }
}
set shut {}
foreach station $stations {
  foreach port $clock_ports {
    set loads [station_loads $station $port]
    if {![llength $loads]} {
      error "$station/$port reaches no pin inside the station"
    }
    lappend shut {*}$loads
  }
}
set_disable_timing $shut

# constraints, as sign-off reads them
set ::SIGNOFF_CORNER $corner_name
set ::SIGNOFF_ROLE $corner
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_CORNER) $corner_name
set ::env(SIGNOFF_ROLE) $corner
set ::env(SIGNOFF_MODE) $mode
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
cd $root
sta::redirect_string_begin
set failed [catch {
  foreach file $::env(SDC) {
    uplevel #0 [list source $file]
  }
} message]
set sdc_log [sta::redirect_string_end]
cd $out
puts -nonewline $sdc_log
if {$failed} {
  error "constraints of $mode: $message"
}

# Any warning from the SDC fails the run, except that core_clk and rx_clk share no period, as at sign-off.
foreach line [split $sdc_log \n] {
  if {[regexp {^(Error|Warning)} $line] && ![string match "Warning 1010:*" $line]} {
    error "constraints of $mode: $line"
  }
}

set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  lappend references "$clock $pin"
}
unset_disable_timing $shut

foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The loads that the SDC set on the ports reach the reduced nets only once the top's SPEF is read again.
# A second read into the stations doubled their wire capacitance, so theirs is read once.
read_spef $::env(TOP_SPEF)
read_spef $::env(BOUNDARY_SPEF)

# Every net that reaches a station pin and some leaf pin on each side must carry wire; one with none lost
# its parasitics at the pin.
proc wire_capacitance {net} {
  sta::redirect_string_begin
  report_net -digits 6 $net
  set text [sta::redirect_string_end]
  if {![regexp -line {^\s*Wire capacitance:\s*([-0-9.e]+)} $text -> low]} {
    error "no wire capacitance in the report of $net"
  }
  return $low
}
set boundary_nets 0
set bare {}
foreach station $stations {
  foreach pin [get_pins -of_objects [get_cells $station]] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    set leaves [lsearch -all -inline -not [lmap found [get_pins -quiet -of_objects $net] { get_property $found is_hierarchical }] 1]
    if {![llength $leaves]} {
      continue
    }
    incr boundary_nets
    if {[wire_capacitance [get_full_name $net]] <= 0} {
      lappend bare [get_full_name $pin]
    }
  }
}
set stream [open $out/annotation.rpt a]
puts $stream "$boundary_nets station pins with a net, [llength $bare] of them with no wire: [lrange $bare 0 19]"
close $stream
puts "$boundary_nets station pins with a net, [llength $bare] with no wire"
set stream [open $out/references.rpt w]
puts $stream [join $references \n]
set mismatched 0
if {[info exists ::env(SIGNOFF_TIMING)]} {
  set facts $::env(SIGNOFF_TIMING)/$mode/$corner_name/sta.tsv
  if {![file exists $facts]} {
    error "sign-off's timing facts $facts are missing"
  }
  set signoff_references {}
  foreach line [split [exec grep {^nearest} $facts] \n] {
    lassign [split [lindex [split $line \t] 1] ,] clock pin
    lappend signoff_references "$clock $pin"
  }
  set signoff_references [lsort $signoff_references]
  if {$signoff_references ne [lsort $references]} {
    set mismatched 1
  }
  puts $stream "sign-off: [join $signoff_references {; }]"
  puts $stream [expr {$mismatched ? "DIFFERENT from sign-off" : "same as sign-off"}]
}
close $stream
puts "reference registers: [join $references {; }]"

# station constraints in the flat design
# The station's clocks are the top's, propagated through its clock pins, and its uncertainty and derates
# must equal the top's. Its exceptions are set on the paths that they bound inside the station. Its port
# budgets (delays, driver, load) are replaced by the paths across the boundary.
proc clock_pair_ends {from to} {
  set ends {}
  foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                 -group_path_count 10000000 -endpoint_path_count 1] {
    lappend ends [get_full_name [$end pin]]
  }
  return $ends
}

set station_report {}
set station_faults 0
array set pair_ends {}
foreach call $station_calls {
  set command [lindex $call 0]
  set words [lrange $call 1 end]
  switch $command {
    create_clock {
      set name [option $words -name]
      set period [option $words -period]
      lassign [lindex $words end] kind ports
      set clock [get_clocks -quiet $name]
      set fault ""
      if {![llength $clock]} {
        set fault "no clock $name at the top"
      } elseif {abs([get_property $clock period] - $period) > 1e-6} {
        set fault "top period [get_property $clock period]"
      } elseif {[option $words -waveform] ne ""} {
        set fault "waveform not compared"
      } else {
        foreach station $stations {
          foreach port $ports {
            foreach pin [station_loads $station $port] {
              set seen [lmap found [get_property $pin clocks] { get_name $found }]
              if {$seen ne [list $name]} {
                set fault "[get_full_name $pin] sees {$seen}"
              }
            }
          }
        }
      }
      set verdict [expr {$fault eq "" ? "propagated from the top" : "FAULT: $fault"}]
    }
    set_clock_uncertainty -
    set_timing_derate {
      set verdict [expr {$call in $top_calls ? "same at the top" : "FAULT: not set so at the top"}]
    }
    set_case_analysis {
      lassign $words value object
      lassign $object kind ports
      set fault ""
      foreach station $stations {
        foreach port $ports {
          foreach pin [station_loads $station $port] {
            set seen [sta::pin_sim_logic_value $pin]
            if {$seen ne $value} {
              set fault "[get_full_name $pin] at $seen"
            }
          }
        }
      }
      set verdict [expr {$fault eq "" ? "held by the top" : "FAULT: $fault"}]
    }
    set_driving_cell -
    set_load -
    set_input_delay -
    set_output_delay {
      set verdict "port budget, replaced by the paths across the boundary"
    }
    set_max_delay -
    set_false_path {
      set flags [lsearch -all -inline -regexp $words {^-(ignore_clock_latency|setup|hold)$}]
      set value [lsearch -inline -regexp $words {^[0-9.]+$}]
      lassign [option $words -from] from_kind from_names
      lassign [option $words -to] to_kind to_names
      set count 0
      if {$from_kind eq "ports" && $to_kind eq ""} {
        foreach station $stations {
          set pins [get_pins [lmap port $from_names { string cat $station/ $port }]]
          $command {*}$flags -through $pins {*}$value
          incr count [llength $pins]
        }
        set verdict "set through $count station pins"
      } elseif {$from_kind eq "clocks" && $to_kind eq "clocks"} {
        if {![info exists pair_ends($from_names,$to_names)]} {
          set pair_ends($from_names,$to_names) [clock_pair_ends $from_names $to_names]
        }
        foreach station $stations {
          set ends [lsearch -all -inline -glob $pair_ends($from_names,$to_names) $station/*]
          if {[llength $ends]} {
            $command {*}$flags -from [get_clocks $from_names] -to [get_pins $ends] {*}$value
            incr count [llength $ends]
          }
        }
        set verdict [expr {$count ? "set on $count station endpoints" : "FAULT: matches no station endpoint"}]
      } else {
        set verdict "FAULT: not understood"
      }
    }
    default {
      set verdict "FAULT: not understood"
    }
  }
  if {[string match FAULT* $verdict]} {
    incr station_faults
  }
  lappend station_report "$verdict: $call"
}
set stream [open $out/station_constraints.rpt w]
puts $stream [join $station_report \n]
close $stream
puts [join $station_report \n]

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
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $out/hold.rpt

# paths across the station boundary
set boundary_pins [get_pins [lmap station $stations { string cat $station/* }]]
report_checks -through $boundary_pins -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $out/boundary_setup.rpt
report_checks -through $boundary_pins -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $out/boundary_hold.rpt

# worst endpoint in the top, inside a station and across the boundary
proc owner {name} {
  foreach station $::stations {
    if {[string match $station/* $name]} {
      return $station
    }
  }
  return top
}

set worst_lines {}
foreach {side check} {max setup min hold} {
  array unset worst
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack] {
    set end_name [get_full_name [$end pin]]
    set start_name [get_full_name [get_property $end startpoint]]
    set start_owner [owner $start_name]
    set end_owner [owner $end_name]
    set class [expr {$start_owner eq $end_owner ? ($end_owner eq "top" ? "top" : "station") : "boundary"}]
    set slack [sta::time_sta_ui [$end slack]]
    if {![info exists worst($class)] || $slack < [lindex $worst($class) 0]} {
      set worst($class) [list $slack $start_name $end_name [$end check_role]]
    }
  }
  foreach class {top station boundary} {
    if {![info exists worst($class)]} {
      error "no $check path in class $class"
    }
    lassign $worst($class) slack start_name end_name role
    lappend worst_lines [format "%-5s %-4s %-5s %-8s %7.3f  %s -> %s (%s)" $mode $corner $check $class $slack $start_name $end_name $role]
  }
}
set stream [open $out/worst_paths.rpt w]
puts $stream [join $worst_lines \n]
close $stream
puts [join $worst_lines \n]

# verdict
set failures {}
if {$setup_wns < 0} {
  lappend failures setup
}
if {$hold_wns < 0} {
  lappend failures hold
}
if {[llength $unannotated]} {
  lappend failures "[llength $unannotated] unannotated drivers"
}
if {$spef_warnings} {
  lappend failures "$spef_warnings SPEF warnings"
}
if {[llength $bare] || !$boundary_nets} {
  lappend failures "[llength $bare] of $boundary_nets boundary nets with no wire"
}
if {$station_faults} {
  lappend failures "$station_faults station constraints not carried over"
}
if {$mismatched} {
  lappend failures "reference registers differ from sign-off's"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set line [format "%-5s %-4s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %9.3f  %s" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $verdict]
if {[llength $failures]} {
  append line " ([join $failures {, }])"
}
puts $line
set stream [open $out/summary.txt w]
puts $stream $line
close $stream

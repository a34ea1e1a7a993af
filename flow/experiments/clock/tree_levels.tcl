proc fail {message} {
  puts "TREE LEVELS FAIL $message"
  exit 1
}

foreach name {ODB SDC PARASITICS} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set clock_name [expr {[info exists ::env(CLOCK)] ? $::env(CLOCK) : "core_clk"}]

# slow corner only
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(ODB)
read_sdc $::env(SDC)
if {$::env(PARASITICS) in {placement global_routing}} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -$::env(PARASITICS)
} else {
  read_spef $::env(PARASITICS)
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# arrival midway between the derated early and late figures, as in the clock arrival report
proc arrival {inst_name pin_name} {
  set key $inst_name/$pin_name
  if {![dict exists $::arrivals $key]} {
    set pin [get_pins $key]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    dict set ::arrivals $key [expr {($late + $early) / 2.0}]
  }
  return [dict get $::arrivals $key]
}
set arrivals {}

proc value_or {values key default} {
  if {[dict exists $values $key]} {
    return [dict get $values $key]
  }
  return $default
}

proc kind {master} {
  switch -glob $master {
    *slgcp* - *lgcp* { return gate }
    sg13g2_buf_* { return buffer }
    sg13g2_inv_* { return inverter }
    default { return other }
  }
}

# net driver and its clock input
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getName] in {A CLK}} {
      return $iterm
    }
  }
  return NULL
}

proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($::dbu)}]
}

# walk each register's clock path back to the port
set sinks 0
set totals {}
set level_stats {}
set depth_histogram {}
set groups {}
set sink_arrivals {}
foreach pin [all_registers -edge_triggered -rise_clock $clock_name -clock_pins] {
  if {[lsearch -exact [get_name [get_property $pin clocks]] $clock_name] < 0} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set sink_arrival [arrival [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  set stages {}
  set input_arrival $sink_arrival
  while {1} {
    set net [$iterm getNet]
    set source [driver $net]
    if {$source eq "NULL"} {
      lappend stages [list port 0.0 $input_arrival [net_span $net] [$net getITermCount] [$net getName]]
      break
    }
    set source_inst [$source getInst]
    set source_name [$source_inst getName]
    set output_arrival [arrival $source_name [[$source getMTerm] getName]]
    set master [[$source_inst getMaster] getName]
    set upstream [clock_input $source_inst]
    if {$upstream eq "NULL"} {
      fail "no clock input on $source_name ($master)"
    }
    set upstream_arrival [arrival $source_name [[$upstream getMTerm] getName]]
    lappend stages [list [kind $master]:$master [expr {$output_arrival - $upstream_arrival}] \
      [expr {$input_arrival - $output_arrival}] [net_span $net] [$net getITermCount] [$net getName]]
    set input_arrival $upstream_arrival
    set iterm $upstream
  }

  # stages from the port down
  set stages [lreverse $stages]
  set arrival_before 0.0
  set gate_seen 0
  set level 0
  set group none
  set group_input 0.0
  set above 0
  set below 0
  incr sinks
  dict incr depth_histogram [expr {[llength $stages] - 1}]
  foreach stage $stages {
    lassign $stage what cell_delay wire_delay span fanout net_name
    set kind [lindex [split $what :] 0]
    if {$kind eq "gate"} {
      set gate_seen 1
      set section gate
      set group $net_name
      set group_input $arrival_before
    } elseif {$kind eq "port"} {
      set section port
    } else {
      set section [expr {$gate_seen ? "below gate" : "above gate"}]
      if {$gate_seen} {
        incr below
      } else {
        incr above
      }
    }
    set arrival_before [expr {$arrival_before + $wire_delay + $cell_delay}]
    dict set totals "$section cell" [expr {[value_or $totals "$section cell" 0.0] + $cell_delay}]
    dict set totals "wire after $section" [expr {[value_or $totals "wire after $section" 0.0] + $wire_delay}]
    dict incr totals "$section count"
    set key [format "%02d %s" $level $what]
    dict set level_stats $key [lmap old [value_or $level_stats $key {0 0.0 0.0 0.0 0}] new [list 1 $cell_delay $wire_delay $span $fanout] {
      expr {$old + $new}
    }]
    incr level
  }
  dict set totals insertion [expr {[value_or $totals insertion 0.0] + $sink_arrival}]
  lappend sink_arrivals $sink_arrival
  if {$group eq "none"} {
    set group_input $sink_arrival
  }
  dict set groups $group [lmap old [value_or $groups $group {0 0 0 0.0 0.0}] new [list 1 $above $below $group_input $sink_arrival] {
    expr {$old + $new}
  }]
}
if {$sinks == 0} {
  fail "$clock_name clocks no register"
}

set sink_arrivals [lsort -real $sink_arrivals]
puts [format "%s %d register clock pins, insertion %.3f min, %.3f mean, %.3f max ns" $clock_name $sinks \
  [lindex $sink_arrivals 0] [expr {[dict get $totals insertion] / $sinks}] [lindex $sink_arrivals end]]
puts "mean per register path (ns, or stages for counts):"
foreach key [lsort [dict keys $totals]] {
  if {$key ne "insertion"} {
    puts [format "  %-22s %7.3f" $key [expr {[dict get $totals $key] / double($sinks)}]]
  }
}
puts "stages from port to register: [lsort -integer -stride 2 -index 0 $depth_histogram]"
puts "level  stage                          paths  cell ns  wire ns  span um  fanout"
foreach key [lsort [dict keys $level_stats]] {
  lassign [dict get $level_stats $key] count cell wire span fanout
  puts [format "%-37s %6d  %7.3f  %7.3f  %7.0f  %6.1f" $key $count [expr {$cell / $count}] [expr {$wire / $count}] \
    [expr {$span / $count}] [expr {$fanout / double($count)}]]
}

# branches by the delay below their gate
set rows {}
dict for {group values} $groups {
  lassign $values count above below input sink
  lappend rows [list $group $count [expr {$above / double($count)}] [expr {$below / double($count)}] \
    [expr {$input / $count}] [expr {$sink / $count}] [expr {($sink - $input) / $count}]]
}
puts "branch (gate output net)                  sinks  above  below  gate in  sinks  below gate"
foreach row [lsort -real -decreasing -index 6 $rows] {
  puts [format "%-40s %6d  %5.1f  %5.1f  %7.3f  %5.3f  %7.3f" {*}$row]
}

# clock cells by master
set cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isOutputSignal] && [kind $master] ne "other"} {
      dict incr cells $master
      break
    }
  }
}
puts "cells driving clock nets: $cells"
puts "TREE LEVELS DONE"

set limit_pct 90.0

proc fail {message} {
  puts "GATED FLOPS FAIL $message"
  exit 1
}

proc open_block {path} {
  if {![file exists $path]} {
    fail "missing database $path"
  }
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $path} message]} {
    fail "cannot read $path: $message"
  }
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "no block in $path"
  }
  return [$chip getBlock]
}

read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# clock pin of each flip-flop master, from its clock-to-output arc
proc flop_clock_pin {master_name} {
  global flop_clock_pins
  if {![info exists flop_clock_pins($master_name)]} {
    set flop_clock_pins($master_name) ""
    set cell [sta::find_liberty_cell $master_name]
    if {$cell ne "" && $cell ne "NULL"} {
      foreach arc_set [$cell timing_arc_sets] {
        if {[$arc_set role] eq "Reg Clk to Q"} {
          set flop_clock_pins($master_name) [[$arc_set from] name]
        }
      }
    }
  }
  return $flop_clock_pins($master_name)
}

proc is_clock_gate {master_name} {
  return [regexp {^sg13g2_s?lgcp_\d+$} $master_name]
}

proc is_repeater {master_name} {
  return [regexp {^sg13g2_(buf|inv)_\d+$} $master_name]
}

# Walks from a net back to its source through buffers, inverters and clock gates, and returns the source
# (a port name, or the instance pin that drives it) with the number of clock gates passed.
proc clock_source {net} {
  global sources
  set name [$net getName]
  if {[info exists sources($name)]} {
    return $sources($name)
  }
  set sources($name) [list "loop at $name" 0]
  set result [list "undriven $name" 0]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set result [list [$bterm getName] 0]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set through ""
    if {[is_clock_gate $master_name]} {
      set through CLK
    } elseif {[is_repeater $master_name]} {
      set through A
    }
    set input [expr {$through eq "" ? "NULL" : [$inst findITerm $through]}]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      set result [list "[$inst getName]/[[$iterm getMTerm] getName]" 0]
    } else {
      lassign [clock_source [$input getNet]] source gates
      set result [list $source [expr {$gates + [is_clock_gate $master_name]}]]
    }
  }
  set sources($name) $result
  return $result
}

# flip-flops of a block by clock source, as {source {gated ungated}}
proc count_flops {block} {
  global sources
  array unset sources
  set counts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set pin [flop_clock_pin [$master getName]]
    if {$pin eq ""} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      set source "unconnected"
      set gates 0
    } else {
      lassign [clock_source [$iterm getNet]] source gates
    }
    if {![dict exists $counts $source]} {
      dict set counts $source {0 0}
    }
    lassign [dict get $counts $source] gated ungated
    if {$gates > 0} {
      incr gated
    } else {
      incr ungated
    }
    dict set counts $source [list $gated $ungated]
  }
  return $counts
}

proc report_counts {label counts} {
  set gated_sum 0
  set flop_sum 0
  dict for {source pair} $counts {
    lassign $pair gated ungated
    puts [format "%s %-20s %6d flops, %6d behind a clock gate" $label $source [expr {$gated + $ungated}] $gated]
    incr gated_sum $gated
    incr flop_sum [expr {$gated + $ungated}]
  }
  if {$flop_sum == 0} {
    fail "$label has no flip-flops"
  }
  puts [format "%s own flops %d of %d behind a clock gate, %.1f%%" $label $gated_sum $flop_sum [expr {100.0 * $gated_sum / $flop_sum}]]
  return [list $gated_sum $flop_sum]
}

# the level itself
if {![info exists ::env(ODB)]} {
  fail "ODB is not set"
}
set block [open_block $::env(ODB)]
set level [$block getName]
lassign [report_counts $level [count_flops $block]] total_gated total_flops

# Each partition's flops count at this level too. A flop that no gate inside the partition reaches is
# behind a gate when the partition's clock pin is, so the pins are traced here and the insides there.
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![string match RM_IHPSG13_* [$master getName]]} {
    dict lappend partitions [$master getName] $inst
  }
}
set partition_databases {tas_station STATION_ODB}
dict for {master_name instances} $partitions {
  if {![dict exists $partition_databases $master_name]} {
    fail "no database known for partition $master_name"
  }
  set variable [dict get $partition_databases $master_name]
  if {![info exists ::env($variable)]} {
    fail "$level holds [llength $instances] of $master_name, and $variable is not set"
  }
  set inside [count_flops [open_block $::env($variable)]]
  report_counts $master_name $inside
  array unset sources
  foreach inst $instances {
    set gated_here 0
    set flops_here 0
    dict for {port pair} $inside {
      lassign $pair gated ungated
      set iterm [$inst findITerm $port]
      set outside_gates 0
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lassign [clock_source [$iterm getNet]] source outside_gates
      }
      incr gated_here [expr {$outside_gates > 0 ? $gated + $ungated : $gated}]
      incr flops_here [expr {$gated + $ungated}]
    }
    puts [format "%s %-20s %6d flops, %6d behind a clock gate at either level" $level [$inst getName] $flops_here $gated_here]
    incr total_gated $gated_here
    incr total_flops $flops_here
  }
}

set share_pct [expr {100.0 * $total_gated / $total_flops}]
puts [format "%s: %d of %d flops behind a clock gate, %.1f%% (limit %.0f%%)" $level $total_gated $total_flops $share_pct $limit_pct]
if {$share_pct < $limit_pct} {
  fail [format "%.1f%% of flops behind a clock gate" $share_pct]
}
puts "GATED FLOPS PASS"

proc fail {message} {
  puts "CLOCK ARRIVALS FAIL $message"
  exit 1
}

proc need_file {path} {
  if {![file exists $path] || [file size $path] == 0} {
    fail "missing $path"
  }
  return $path
}

if {![info exists ::env(ODB)]} {
  fail "ODB is not set"
}
set odb [need_file $::env(ODB)]
set results [file dirname $odb]
set stem [file rootname [file tail $odb]]

# libraries: the kit at the slow corner, and each partition's own view
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $odb
set block [ord::get_db_block]
set level [$block getName]
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![string match RM_IHPSG13_* [$master getName]]} {
    dict set partitions [$master getName] 1
  }
}
foreach partition [dict keys $partitions] {
  read_liberty [need_file build/$partition/views/${partition}_slow.lib]
}

# constraints written with the database, and its parasitics
read_sdc [need_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$results/$stem.sdc"}]]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "$results/6_final.spef"}]
if {$parasitics eq "placement"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "note: parasitics estimated from placement"
} else {
  read_spef [need_file $parasitics]
}
set_propagated_clock [all_clocks]

# Arrivals are taken at the registers' clock pins only, midway between the early and late figures that
# the 5% derate of the constraints sets apart. report_clock_skew also counts the clock gates' enable
# checks, whose clock pins sit early in the tree, and adds the uncertainty, so it reads high here.
set clocks [all_clocks]
if {[llength $clocks] == 0} {
  fail "no clocks in the constraints"
}
foreach clock $clocks {
  set name [get_name $clock]
  set arrivals {}
  set macro_pins 0
  foreach pin [all_registers -edge_triggered -rise_clock $name -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[dict exists $partitions $ref] || [lsearch -exact [get_name [get_property $pin clocks]] $name] < 0} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e3 || abs($early) > 1e3} {
      fail "no arrival at [get_full_name $pin]"
    }
    lappend arrivals [list [expr {($late + $early) / 2.0}] [get_full_name $pin]]
    if {[string match RM_IHPSG13_* $ref]} {
      incr macro_pins
    }
  }
  if {[llength $arrivals] == 0} {
    fail "$name clocks no register"
  }

  set sorted [lsort -real -index 0 $arrivals]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set sum 0.0
  foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  set square_sum 0.0
  foreach entry $arrivals {
    set square_sum [expr {$square_sum + ([lindex $entry 0] - $mean) ** 2}]
  }
  set deviation [expr {sqrt($square_sum / [llength $arrivals])}]

  puts [format "%s %-8s %6d clock pins (%d on SRAMs), insertion delay %.3f ns, spread %.3f ns (%.3f to %.3f), standard deviation %.3f ns" \
    $level $name [llength $arrivals] $macro_pins $mean [expr {$latest - $earliest}] $earliest $latest $deviation]
  puts [format "%s %-8s earliest %s, latest %s" $level $name $earliest_pin $latest_pin]
}

# partitions' clock pins, whose arrival adds to each partition's own insertion delay
foreach inst [$block getInsts] {
  if {![dict exists $partitions [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set clocks_here [get_property $pin clocks]
    if {[llength $clocks_here] == 0} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    puts [format "%s %-8s partition pin %s at %.3f ns" $level [get_name [lindex $clocks_here 0]] \
      [get_full_name $pin] [expr {($late + $early) / 2.0}]]
  }
}
puts "CLOCK ARRIVALS DONE"

source $::env(RULES_DIR)/rules.tcl
source [file join [file dirname [info script]] trunk_room.tcl]

# With buffers 300 um apart, the tree builder gives a small gated tree's root buffer the whole H-tree's
# branch buffers as loads: the roots of the sorter's two half_clk trees drove 16 pins each against the
# Liberty fanout limit of 8 (run station-trunk-3, sign-off electrical). The loads of each tree buffer over
# the limit are split by x into groups of at most 8, each behind a buffer of the same size at its centre.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || ![rules_is_buffer [$inst getMaster]]} {
      continue
    }
    set net [rules_output_net $inst]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        lappend loads [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
      }
    }
    set count [llength $loads]
    if {$count <= $limit} {
      continue
    }
    set groups [expr {($count + $limit - 1) / $limit}]
    set size [expr {($count + $groups - 1) / $groups}]
    set loads [lsort -integer -index 0 $loads]
    set master [[$inst getMaster] getName]
    for {set g 0} {$g < $groups} {incr g} {
      set part [lrange $loads [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
      set pins {}
      set sx 0
      set sy 0
      foreach load $part {
        lassign $load x y sink mterm
        lappend pins [get_full_name [get_pins -of_objects [get_cells [$sink getName]] -filter "name==$mterm"]]
        incr sx $x
        incr sy $y
      }
      set name [$inst getName]_split$g
      insert_buffer -buffer_cell $master -net [get_full_name [get_nets -of_objects [get_pins [lindex $pins 0]]]] \
        -load_pins $pins -location [list [expr {$sx / double([llength $part]) / $dbu}] [expr {$sy / double([llength $part]) / $dbu}]] \
        -buffer_name $name -net_name ${name}_net
    }
    utl::info FLW 74 "[$inst getName] drove $count clock pins; split into $groups buffers"
    incr split
  }
  utl::info FLW 75 "$split clock buffers over a fanout of $limit split"
}
split_clock_fanout 8

# trunk cells fixed on sites with room for their stacks, before the rest is legalized around them
trunk_room_init
trunk_place_cells

# port budgets count from the built tree's mean arrival, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
repair_timing_helper

rules_apply_padding
detailed_placement
check_placement -verbose

# every trunk pin must reach Metal4 and Metal5 clear of supply metal before the trunks are routed
set blocked [trunk_count_blocked]
utl::info FLW 71 "[llength $blocked] trunk pins without room for a stack to Metal4 and Metal5"
if {[llength $blocked]} {
  utl::error FLW 72 "trunk pins without room: [lrange $blocked 0 9]"
}

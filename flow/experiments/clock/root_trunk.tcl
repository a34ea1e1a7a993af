source [file join [file dirname [file normalize [info script]]] ../../common/padding.tcl]

# The tree builder leaves the wire from the core_clk pin to its root buffers, 1.36 mm west, without a
# repeater, so a chain of clock buffers is laid along it from the pin towards the center of the sinks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer [[ord::get_db] findMaster sg13g2_buf_16]
set step [expr {round([expr {[info exists ::env(TRUNK_STEP)] ? $::env(TRUNK_STEP) : 500}] * $dbu)}]
set port [$block findBTerm core_clk]
set net [$port getNet]
set box [$port getBBox]
set from_x [expr {[$box xMin] - round(10.0 * $dbu)}]
set from_y [expr {([$box yMin] + [$box yMax]) / 2}]

set xs {}
foreach iterm [$net getITerms] {
  lassign [$iterm getAvgXY] found x y
  lappend xs $x
}
set xs [lsort -integer $xs]
set to_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]

set sinks [$net getITerms]
set upstream $net
set number 0
for {set x $from_x} {$x - $to_x > $step / 2} {incr x -$step} {
  set inst [odb::dbInst_create $block $buffer "core_clk_trunk_$number"]
  set downstream [odb::dbNet_create $block "core_clk_trunk_net_$number"]
  $downstream setSigType CLOCK
  [$inst findITerm A] connect $upstream
  [$inst findITerm X] connect $downstream
  $inst setLocation $x $from_y
  $inst setPlacementStatus PLACED
  set upstream $downstream
  incr number
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $upstream
}
utl::info FLW 60 "core_clk trunk of $number buffers towards x = [expr {$to_x / $dbu}] um"
global_connect
detailed_placement
check_placement

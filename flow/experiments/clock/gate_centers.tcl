source [file join [file dirname [file normalize [info script]]] ../../common/padding.tcl]

# The tree builder roots a gated branch at the center of its registers and joins the gate to that
# point with a buffered trunk, so each clock gate is moved to the center of its registers' box first.
set block [ord::get_db_block]
set moved 0
set distance 0.0
foreach inst [$block getInsts] {
  if {![string match *slgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
  set y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
  lassign [$inst getLocation] old_x old_y
  set distance [expr {$distance + abs($x - $old_x) + abs($y - $old_y)}]
  $inst setLocation $x $y
  incr moved
}
puts [format "clock gates moved: %d, %.0f um in all" $moved [expr {$distance / [$block getDbUnitsPerMicron]}]]
detailed_placement
check_placement

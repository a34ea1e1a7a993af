source $::env(RULES_DIR)/rules.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set site [expr {round($::rules_site_width * [$block getDbUnitsPerMicron])}]

# placed standard cells by row, fill and decap aside
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || ![$inst isPlaced] || [regexp {_(fill|decap)_\d+$} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

set listed 0
set found {}
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set i 0} {$i < [llength $cells]} {incr i} {
    lassign [lindex $cells $i] x1 x2 inst
    if {[lsearch -exact $::rules_padded_masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    incr listed
    set left_gap [expr {$i > 0 ? $x1 - [lindex $cells $i-1 1] : $site}]
    set right_gap [expr {$i < [llength $cells] - 1 ? [lindex $cells $i+1 0] - $x2 : $site}]
    if {$left_gap < $site || $right_gap < $site} {
      lappend found "[$inst getName] ([[$inst getMaster] getName]) gaps $left_gap $right_gap"
    }
  }
}

foreach line [lrange $found 0 19] {
  puts $line
}
puts "padding: [llength $found] of $listed listed cells without one free site on each side"
exit [expr {[llength $found] > 0}]

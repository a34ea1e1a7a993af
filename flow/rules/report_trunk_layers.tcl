source $::env(RULES_DIR)/rules.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a pin's via stack may reach down to the pin, within one pitch of the pin shape
set reach [expr {round(0.5 * $dbu)}]
set lower [lrange $::rules_signal_layers 0 [expr {[lsearch $::rules_signal_layers [lindex $::rules_trunk_layers 0]] - 1}]]

proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

set trunks [rules_trunk_nets]
set length 0
set found {}
foreach net $trunks {
  set pins {}
  foreach rect [rules_wire_rects $net] {
    lassign $rect layer x1 y1 x2 y2
    if {$layer ni $lower} {
      continue
    }
    if {![llength $pins]} {
      set pins [pin_boxes $net]
    }
    set at_pin 0
    foreach pin $pins {
      lassign $pin px1 py1 px2 py2
      if {$x1 >= $px1 - $reach && $x2 <= $px2 + $reach && $y1 >= $py1 - $reach && $y2 <= $py2 + $reach} {
        set at_pin 1
        break
      }
    }
    if {!$at_pin} {
      set length [expr {$length + max($x2 - $x1, $y2 - $y1)}]
      lappend found "[$net getName] $layer $x1 $y1 $x2 $y2"
    }
  }
}

foreach line [lrange $found 0 19] {
  puts $line
}
puts "trunk layers: [llength $trunks] trunk nets, [llength $found] shapes and [format %.2f [expr {$length / double($dbu)}]] um on [join $lower {, }] beyond a pin's via stack"
exit [expr {[llength $found] > 0}]

source $::env(RULES_DIR)/rules.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout [expr {round($::rules_reserved_keepout * $dbu)}]
set pitch [expr {round($::rules_reserved_pitch * $dbu)}]
set reserved_layer [[ord::get_db_tech] findLayer $::rules_reserved_layer]

# whether a Metal5 rectangle comes within the keep-out of a reserved track
proc on_reserved {y1 y2} {
  global keepout pitch
  set first [expr {int(ceil(double($y1 - $keepout) / $pitch))}]
  return [expr {$first * $pitch < $y2 + $keepout}]
}

# Metal5 rectangles of a special wire or of its via
proc special_rects {box} {
  global reserved_layer
  if {![$box isVia]} {
    return [expr {[$box getTechLayer] eq $reserved_layer ? [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] : {}}]
  }
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  lassign [$box getViaXY] x y
  set rects {}
  foreach part [$via getBoxes] {
    if {[$part getTechLayer] eq $reserved_layer} {
      lappend rects [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
    }
  }
  return $rects
}

set found {}
foreach net [$block getNets] {
  foreach rect [rules_wire_rects $net] {
    lassign $rect layer x1 y1 x2 y2
    if {$layer eq $::rules_reserved_layer && [on_reserved $y1 $y2]} {
      lappend found "wire [$net getName] $x1 $y1 $x2 $y2"
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      foreach rect [special_rects $box] {
        lassign $rect x1 y1 x2 y2
        if {[on_reserved $y1 $y2]} {
          lappend found "special [$net getName] $x1 $y1 $x2 $y2"
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq $::rules_reserved_layer && [on_reserved [$box yMin] [$box yMax]]} {
        lappend found "pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}

foreach line [lrange $found 0 19] {
  puts $line
}
puts "reserved tracks: [llength $found] block shapes on $::rules_reserved_layer within $::rules_reserved_keepout um of a reserved track"
exit [expr {[llength $found] > 0}]

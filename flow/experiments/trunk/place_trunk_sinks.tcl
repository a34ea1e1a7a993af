source $::env(RULES_DIR)/rules.tcl
read_db $::env(ODB_IN)
source $::env(FLOW_COMMON)/fastroute.tcl
rules_apply_padding
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [expr {round($::rules_site_width * $dbu)}]
set row_height [expr {round($::rules_row_height * $dbu)}]

# Metal4 supply stripes, widened by the room that a Metal4 landing needs beside them
set clearance [expr {round(0.6 * $dbu)}]
set via_width [expr {round(0.29 * $dbu)}]
set stripes {}
foreach name {VDD VSS} {
  foreach special [[$block findNet $name] getSWires] {
    foreach box [$special getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq [lindex $::rules_trunk_layers 0]} {
        lappend stripes [list [expr {[$box xMin] - $clearance}] [$box yMin] [expr {[$box xMax] + $clearance}] [$box yMax]]
      }
    }
  }
}

# widest stretch of a pin that no stripe covers
proc clear_width {x1 y1 x2 y2} {
  set free [list [list $x1 $x2]]
  foreach stripe $::stripes {
    lassign $stripe sx1 sy1 sx2 sy2
    if {$sy2 <= $y1 || $sy1 >= $y2 || $sx2 <= $x1 || $sx1 >= $x2} {
      continue
    }
    set next {}
    foreach span $free {
      lassign $span a b
      if {$sx1 > $a} {
        lappend next [list $a [expr {min($b, $sx1)}]]
      }
      if {$sx2 < $b} {
        lappend next [list [expr {max($a, $sx2)}] $b]
      }
    }
    set free $next
  }
  set widest 0
  foreach span $free {
    set widest [expr {max($widest, [lindex $span 1] - [lindex $span 0])}]
  }
  return $widest
}

proc trunk_pins_blocked {inst dx} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getNet] ni $::trunks} {
      continue
    }
    set box [$iterm getBBox]
    if {[clear_width [expr {[$box xMin] + $dx}] [$box yMin] [expr {[$box xMax] + $dx}] [$box yMax]] < $::via_width} {
      return 1
    }
  }
  return 0
}

# cells by row, for free space
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && [$inst isPlaced]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}

proc row_free {inst dx dy} {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] + $dx - $::site}]
  set x2 [expr {[$box xMax] + $dx + $::site}]
  set row [expr {[$box yMin] + $dy}]
  if {$x1 < 0 || $x2 > [[$::block getDieArea] xMax] || ![dict exists $::rows $row]} {
    return 0
  }
  foreach cell [dict get $::rows $row] {
    lassign $cell a b other
    if {$other ne $inst && $a < $x2 && $b > $x1} {
      return 0
    }
  }
  return 1
}

# trunk cells whose trunk pins sit under a stripe, each moved to the nearest free place within three rows
set trunks [rules_trunk_nets]
set cells {}
foreach net $trunks {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isCore] && $inst ni $cells} {
      lappend cells $inst
    }
  }
}
set moves {}
set stuck {}
foreach inst $cells {
  if {![trunk_pins_blocked $inst 0]} {
    continue
  }
  set found 0
  for {set step 0} {$step <= 60 && !$found} {incr step} {
    foreach rows_away {0 1 -1 2 -2 3 -3} {
      set dy [expr {$rows_away * $row_height}]
      foreach dx [list [expr {$step * $site}] [expr {-$step * $site}]] {
        if {!$found && ($dx != 0 || $dy != 0) && ![trunk_pins_blocked $inst $dx] && [row_free $inst $dx $dy]} {
          lappend moves [list $inst $dx $dy]
          set found 1
        }
      }
    }
  }
  if {!$found} {
    lappend stuck [$inst getName]
  }
}
utl::info FLW 65 "[llength $cells] trunk cells, [llength $moves] moved off the Metal4 stripes, [llength $stuck] without room: $stuck"

# legalize the moved cells alone and route their nets again
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni [lmap move $moves {lindex $move 0}]} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
global_route -start_incremental
foreach move $moves {
  lassign $move inst dx dy
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set still 0
foreach move $moves {
  if {[trunk_pins_blocked [lindex $move 0] 0]} {
    incr still
  }
}
utl::info FLW 66 "$still moved cells still under a stripe after legalizing"
global_route -end_incremental
check_placement -verbose
write_db $::env(ODB_OUT)

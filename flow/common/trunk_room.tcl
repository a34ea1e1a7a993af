# A trunk pin needs a via stack from Metal1 to Metal5 beside it, clear of supply metal. Supply on Metal2
# to Metal5 lies only in the rail stacks under the TopMetal1 stripes and over the SRAMs, so a pin has room
# when some 0.29 um of its width lies 0.5 um or more from every such shape near it.

proc trunk_room_init {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::trunk_clearance [expr {round(0.5 * $dbu)}]
  set ::trunk_via_width [expr {round(0.29 * $dbu)}]
  set ::trunk_bucket [expr {round(10.0 * $dbu)}]
  set layers {Metal2 Metal3 Metal4 Metal5}
  set ::trunk_supply {}
  foreach name {VDD VSS} {
    foreach special [[$block findNet $name] getSWires] {
      foreach box [$special getWires] {
        set shapes {}
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          lassign [$box getViaXY] x y
          foreach part [$via getBoxes] {
            set layer [$part getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in $layers} {
              lappend shapes [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
            }
          }
        } elseif {[[$box getTechLayer] getName] in $layers} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach shape $shapes {
          trunk_room_add $shape
        }
      }
    }
  }
  set ::trunk_nets [rules_trunk_nets]
  set ::trunk_net_names {}
  foreach net $::trunk_nets {
    dict set ::trunk_net_names [$net getName] 1
  }
}

# supply shapes, widened by the clearance and filed by 10 um buckets in y
proc trunk_room_add {shape} {
  lassign $shape x1 y1 x2 y2
  set c $::trunk_clearance
  set wide [list [expr {$x1 - $c}] [expr {$y1 - $c}] [expr {$x2 + $c}] [expr {$y2 + $c}]]
  for {set b [expr {($y1 - $c) / $::trunk_bucket}]} {$b <= ($y2 + $c) / $::trunk_bucket} {incr b} {
    dict lappend ::trunk_supply $b $wide
  }
}

# widest stretch of a pin box, moved by dx and dy, that no widened supply shape covers
proc trunk_clear_width {x1 y1 x2 y2} {
  set free [list [list $x1 $x2]]
  set seen {}
  for {set b [expr {$y1 / $::trunk_bucket}]} {$b <= $y2 / $::trunk_bucket} {incr b} {
    if {![dict exists $::trunk_supply $b]} {
      continue
    }
    foreach shape [dict get $::trunk_supply $b] {
      lassign $shape sx1 sy1 sx2 sy2
      if {$sy2 <= $y1 || $sy1 >= $y2 || $sx2 <= $x1 || $sx1 >= $x2} {
        continue
      }
      set next {}
      foreach span $free {
        lassign $span a z
        if {$sx1 > $a} {
          lappend next [list $a [expr {min($z, $sx1)}]]
        }
        if {$sx2 < $z} {
          lappend next [list [expr {max($a, $sx2)}] $z]
        }
      }
      set free $next
    }
  }
  set widest 0
  foreach span $free {
    set widest [expr {max($widest, [lindex $span 1] - [lindex $span 0])}]
  }
  return $widest
}

proc trunk_is_trunk_pin {iterm} {
  set net [$iterm getNet]
  return [expr {$net ne "NULL" && [dict exists $::trunk_net_names [$net getName]]}]
}

# trunk pins of an instance without room, were it moved by dx and dy
proc trunk_blocked_pins {inst {dx 0} {dy 0}} {
  set blocked {}
  foreach iterm [$inst getITerms] {
    if {![trunk_is_trunk_pin $iterm]} {
      continue
    }
    set box [$iterm getBBox]
    set width [trunk_clear_width [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
      [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    if {$width < $::trunk_via_width} {
      lappend blocked $iterm
    }
  }
  return $blocked
}

# standard cells with a pin on a trunk net
proc trunk_cells {} {
  set cells {}
  foreach net $::trunk_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isCore]} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  return [dict values $cells]
}

# Every trunk cell is put on a legal site where its trunk pins have room, nearest to where it stands, and
# made FIRM, so that the legalizer then places the other cells around it and later steps do not move it.
proc trunk_place_cells {} {
  set block [ord::get_db_block]
  set site_width [expr {round($::rules_site_width * [$block getDbUnitsPerMicron])}]
  set rows {}
  set orients {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    dict set orients [$box yMin] [$row getOrient]
  }
  set row_ys [lsort -integer [dict keys $rows]]
  set row_height [expr {round($::rules_row_height * [$block getDbUnitsPerMicron])}]

  # occupied spans by row: other fixed cells now, trunk cells as they are placed
  set cells [trunk_cells]
  set names {}
  foreach inst $cells {
    dict set names [$inst getName] 1
  }
  set ::trunk_taken {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && [[$inst getMaster] isCore] && ![dict exists $names [$inst getName]]} {
      set box [$inst getBBox]
      dict lappend ::trunk_taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }

  # The detailed placer mirrors cells after legalizing them (optimize_mirroring), fixed ones too, so a place
  # must give room in the row's orientation and in its mirror image.
  set mirror {R0 MY MX R180 MY R0 R180 MX}
  set moved 0
  set stuck {}
  foreach inst $cells {
    set box [$inst getBBox]
    set width [$box getDX]
    lassign [$inst getLocation] x0 y0
    set orient0 [$inst getOrient]
    $inst setPlacementStatus PLACED

    # nearest row and site
    set best_row [lindex $row_ys 0]
    foreach y $row_ys {
      if {abs($y - $y0) < abs($best_row - $y0)} {
        set best_row $y
      }
    }
    set found 0
    for {set step 0} {$step <= 80 && !$found} {incr step} {
      foreach rows_away {0 1 -1 2 -2 3 -3} {
        set y [expr {$best_row + $rows_away * $row_height}]
        if {![dict exists $rows $y]} {
          continue
        }
        foreach sign {1 -1} {
          if {$found} {
            break
          }
          foreach span [dict get $rows $y] {
            lassign $span row_x1 row_x2
            set x [expr {$row_x1 + round(double($x0 - $row_x1) / $site_width) * $site_width + $sign * $step * $site_width}]
            if {$x - $site_width < $row_x1 || $x + $width + $site_width > $row_x2} {
              continue
            }
            if {![trunk_span_free $y [expr {$x - $site_width}] [expr {$x + $width + $site_width}]]} {
              continue
            }
            set blocked 0
            foreach orient [list [dict get $mirror [dict get $orients $y]] [dict get $orients $y]] {
              $inst setOrient $orient
              $inst setLocation $x $y
              if {[llength [trunk_blocked_pins $inst]]} {
                set blocked 1
              }
            }
            if {$blocked} {
              continue
            }
            set found 1
            break
          }
        }
        if {$found} {
          break
        }
      }
    }
    if {!$found} {
      $inst setOrient $orient0
      $inst setLocation $x0 $y0
      lappend stuck [$inst getName]
      continue
    }
    if {$x != $x0 || $y != $y0} {
      incr moved
    }
    # the last orientation tried is the row's own, so the supply pins meet the rails
    $inst setPlacementStatus FIRM
    dict lappend ::trunk_taken $y [list [expr {$x - $site_width}] [expr {$x + $width + $site_width}]]
  }
  utl::info FLW 70 "[llength $cells] trunk cells placed with room for their stacks, $moved moved, [llength $stuck] without a place: [lrange $stuck 0 9]"
}

proc trunk_span_free {y x1 x2} {
  if {![dict exists $::trunk_taken $y]} {
    return 1
  }
  foreach span [dict get $::trunk_taken $y] {
    lassign $span a b
    if {$a < $x2 && $b > $x1} {
      return 0
    }
  }
  return 1
}

# trunk pins without room, counted and named; the caller decides whether a count fails
proc trunk_count_blocked {{cells ""}} {
  if {$cells eq ""} {
    set cells [trunk_cells]
  }
  set blocked {}
  foreach inst $cells {
    foreach iterm [trunk_blocked_pins $inst] {
      lappend blocked "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $blocked
}

# supply shapes that lie wholly within 3 um east of the stations' east edge
set block [ord::get_db_block]
set edge 0
foreach inst [$block getInsts] {
  if {[rules_is_partition [$inst getMaster]]} {
    set edge [expr {max($edge, [[$inst getBBox] xMax])}]
  }
}
set low [expr {$edge - 1000}]
set high [expr {$edge + round(3.0 * [$block getDbUnitsPerMicron])}]
set removed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] >= $low && [$box xMax] <= $high} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set kept {}
      foreach box [$pin getBoxes] {
        if {[$box xMin] >= $low && [$box xMax] <= $high} {
          incr removed
        } else {
          lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $pin
      set pin [odb::dbBPin_create $bterm]
      foreach box $kept {
        odb::dbBox_create $pin {*}$box
      }
      $pin setPlacementStatus FIRM
    }
  }
}
utl::info FLW 53 "removed $removed supply shapes beside the stations' east edge"

# Metal5 strap pieces that no via joins to a stripe, which pdngen leaves at the ends of cut stripes
set metal5 [[ord::get_db_tech] findLayer Metal5]
set dangling 0
foreach net_name {VDD VSS} {
  set vias {}
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[regexp {^via[45]_} [$via getName]]} {
          lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      } elseif {[$box getTechLayer] eq $metal5} {
        lappend straps $box
      }
    }
  }
  foreach box $straps {
    set joined 0
    foreach via $vias {
      lassign $via x1 y1 x2 y2
      if {$x1 < [$box xMax] && $x2 > [$box xMin] && $y1 < [$box yMax] && $y2 > [$box yMin]} {
        set joined 1
        break
      }
    }
    if {!$joined} {
      odb::dbSBox_destroy $box
      incr dangling
    }
  }
}
utl::info FLW 55 "removed $dangling Metal5 strap pieces that no via joins"

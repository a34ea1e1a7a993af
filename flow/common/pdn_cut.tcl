# cut the core grid's Metal5 straps back to the TopMetal1 stripes of their own net
set block [ord::get_db_block]
source $::env(RULES_DIR)/rules.tcl
set die [$block getDieArea]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
set margin [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
set memory_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memory_boxes [$inst getBBox]
  }
}
set removed 0
set kept 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set columns {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $topmetal1} {
        lappend columns [list [$box xMin] [$box xMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    set straps {}
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $metal5} {
        lappend straps $box
      }
    }
    foreach box $straps {
      set y1 [$box yMin]
      set y2 [$box yMax]
      set over_memory 0
      foreach memory $memory_boxes {
        if {[$box xMin] >= [$memory xMin] && [$box xMax] <= [$memory xMax]
            && $y1 >= [$memory yMin] && $y2 <= [$memory yMax]} {
          set over_memory 1
        }
      }
      if {$over_memory} {
        continue
      }
      foreach column $columns {
        lassign $column x1 x2
        set x1 [expr {$x1 - $margin}]
        set x2 [expr {$x2 + $margin}]
        if {$x1 >= [$box xMin] && $x2 <= [$box xMax] && [$box getDX] > [$box getDY]} {
          odb::dbSBox_create $swire $metal5 $x1 $y1 $x2 $y2 STRIPE
          incr kept
        }
      }
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
utl::info FLW 2 "cut $removed Metal5 straps into $kept pieces"

# the TopMetal1 stripes alone are supply pins; drop the pin shapes that pdngen left where rails and straps meet the edge
set dropped 0
foreach net_name {VDD VSS} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach pin [$bterm getBPins] {
      set kept {}
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] eq $topmetal1} {
          lappend kept [list [$box xMin] [expr {max([$box yMin], [$die yMin])}] [$box xMax] [expr {min([$box yMax], [$die yMax])}]]
        } else {
          incr dropped
        }
      }
      odb::dbBPin_destroy $pin
      set pin [odb::dbBPin_create $bterm]
      foreach box $kept {
        odb::dbBox_create $pin $topmetal1 {*}$box
      }
      $pin setPlacementStatus FIRM
    }
  }
}
# rails and stripes end at the die edge, so that the abstract's shapes stay inside its outline
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && ([$box yMin] < [$die yMin] || [$box yMax] > [$die yMax])} {
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {max([$box yMin], [$die yMin])}] \
          [$box xMax] [expr {min([$box yMax], [$die yMax])}] [$box getWireShapeType]
        odb::dbSBox_destroy $box
      }
    }
  }
}
# over each station, the top's TopMetal1 stripes lie on the station's own supply pins, which pdngen leaves alone
set laid 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string match $::rules_memory_pattern [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getOrigin] x y
  foreach net_name {VDD VSS} {
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $topmetal1} {
          odb::dbSBox_create $swire $topmetal1 [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] STRIPE
          incr laid
        }
      }
    }
  }
}
if {$laid} {
  utl::info FLW 11 "laid $laid TopMetal1 stripes over station supply pins"
}
utl::info FLW 10 "dropped $dropped supply pin shapes below TopMetal1"

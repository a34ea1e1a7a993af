# rail stacks
# Each rail's stack steps on Metal4 from the rail to the middle of the nearest gap between reserved tracks,
# the only place where a Metal5 pad clears them, and reaches TopMetal1 there through Via4 and TopVia1. The
# Metal4 stripes that pdngen laid for the lower part of the stacks are removed, so Metal4 carries supply
# only in these steps and stays free for signals and clock trunks.
set block [ord::get_db_block]
source $::env(RULES_DIR)/rules.tcl
set die [$block getDieArea]
set tech [ord::get_db_tech]
set metal4 [$tech findLayer Metal4]
set topmetal1 [$tech findLayer TopMetal1]
set pitch [expr {round($::rules_reserved_pitch * [$block getDbUnitsPerMicron])}]

proc pdn_rail_via {name boxes} {
  set block [ord::get_db_block]
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set via [odb::dbVia_create $block $name]
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    odb::dbBox_create $via [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
  }
  return $via
}

set via4_boxes {{Metal4 -1100 -385 1100 385} {Metal5 -865 -500 865 500}}
foreach x {-815 -335 145 625} {
  foreach y {-335 145} {
    lappend via4_boxes [list Via4 $x $y [expr {$x + 190}] [expr {$y + 190}]]
  }
}
set via4 [pdn_rail_via rail_via4_2200_1000 $via4_boxes]
set topvia1 [pdn_rail_via rail_topvia1_2200_1000 {{Metal5 -730 -500 730 500} {TopMetal1 -1100 -630 1100 630}
  {TopVia1 -630 -210 -210 210} {TopVia1 210 -210 630 210}}]

set steps 0
set restored {}
foreach net_name {VDD VSS} {
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  set stripes {}
  set stacks {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [string match via3_4_* [$via getName]]} {
          lappend stacks [$box getViaXY]
        }
      } elseif {[$box getTechLayer] eq $metal4 && [$box getDY] > [$box getDX]} {
        lappend stripes $box
      }
    }
  }
  # pdngen trims the TopMetal1 stripes that it sees joined to nothing, which are those away from the SRAMs,
  # so each Metal4 stripe gets its TopMetal1 stripe back before the stacks are built
  set columns {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $topmetal1} {
        lappend columns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box $stripes {
    set covered 0
    foreach column $columns {
      lassign $column x1 y1 x2 y2
      if {$x1 <= [$box xMin] && $x2 >= [$box xMax] && $y1 <= [$box yMin] && $y2 >= [$box yMax]} {
        set covered 1
      }
    }
    if {!$covered} {
      odb::dbSBox_create $swire $topmetal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      dict lappend restored $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbSBox_destroy $box
  }
  foreach stack $stacks {
    lassign $stack x y
    set landing [expr {($y / $pitch) * $pitch + $pitch / 2}]
    if {$landing + 630 > [$die yMax]} {
      set landing [expr {$landing - $pitch}]
    }
    if {$landing - 630 < [$die yMin]} {
      set landing [expr {$landing + $pitch}]
    }
    set low [expr {max([$die yMin], min($y - 145, $landing - 385))}]
    set high [expr {min([$die yMax], max($y + 145, $landing + 385))}]
    odb::dbSBox_create $swire $metal4 [expr {$x - 1100}] $low [expr {$x + 1100}] $high STRIPE
    odb::dbSBox_create $swire $via4 $x $landing STRIPE
    odb::dbSBox_create $swire $topvia1 $x $landing STRIPE
    incr steps
  }
}
utl::info FLW 2 "joined $steps rail stacks to TopMetal1 through Metal4 steps"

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
foreach net_name [dict keys $restored] {
  set bterm [lindex [[$block findNet $net_name] getBTerms] 0]
  foreach box [dict get $restored $net_name] {
    lassign $box x1 y1 x2 y2
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $topmetal1 $x1 [expr {max($y1, [$die yMin])}] $x2 [expr {min($y2, [$die yMax])}]
    $pin setPlacementStatus FIRM
  }
  utl::info FLW 3 "restored [llength [dict get $restored $net_name]] $net_name TopMetal1 stripes that pdngen trimmed"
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

# At the top, each TopMetal1 stripe column came out in pieces, over each station (on its supply pins) and in
# the channels between them (from the Metal4 stripes' extents), with gaps of about 9 um where the stations'
# edges meet the channels; the pieces over stations 0 and 1 were then joined to nothing, and the flow's
# final report stopped on them (PSM-0069, run top-trunk-3). Where a level holds partitions, the gaps between
# consecutive pieces of a column are filled, so that every column runs the height of the core.
proc pdn_join_columns {block layer} {
  set joined 0
  foreach net_name {VDD VSS} {
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    set columns {}
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getDY] > [$box getDX]} {
          dict lappend columns [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
        }
      }
    }
    dict for {span pieces} $columns {
      lassign $span x1 x2
      set pieces [lsort -integer -index 0 $pieces]
      set top [lindex $pieces 0 1]
      foreach piece [lrange $pieces 1 end] {
        lassign $piece y1 y2
        if {$y1 > $top} {
          odb::dbSBox_create $swire $layer $x1 $top $x2 $y1 STRIPE
          incr joined
        }
        set top [expr {max($top, $y2)}]
      }
    }
  }
  return $joined
}
if {$laid} {
  utl::info FLW 12 "filled [pdn_join_columns $block $topmetal1] gaps in TopMetal1 stripe columns"
}
utl::info FLW 10 "dropped $dropped supply pin shapes below TopMetal1"

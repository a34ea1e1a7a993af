# The detailed router neither moves nor rips up the wiring of a special net, so a net is held by turning its
# routed wire into special wiring. Its guides are set aside as well, since the router reads them for special nets.
# A via on a pin keeps its cut and upper pad only, because the router reports the lower pad of a special via
# against the pin's own shapes (Metal1 spacing).
set ::held_guides {}

proc hold_guides {net} {
  foreach guide [$net getGuides] {
    lappend ::held_guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    odb::dbGuide_destroy $guide
  }
}

proc hold_net {net} {
  set special NULL
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          if {[[$via getBottomLayer] getName] ne [lindex $::rules_signal_layers 0]} {
            odb::dbSBox_create $special $via $x $y NONE
            continue
          }
          foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getName] ne [lindex $::rules_signal_layers 0]} {
              odb::dbSBox_create $special $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] NONE
            }
          }
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    $wire detach
  }
  hold_guides $net
  $net setSpecial
  return [list $net $special $wire]
}

proc release_nets {held} {
  foreach entry $held {
    lassign $entry net special wire
    if {$special ne "NULL"} {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    if {$wire ne "NULL"} {
      $wire attach $net
    }
  }
  foreach entry $::held_guides {
    lassign $entry net layer via_layer box congested jumper to_term
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $to_term
  }
  set ::held_guides {}
}

# trunk nets named in a router violation report
proc report_trunks {drc_report trunks} {
  set block [ord::get_db_block]
  set found {}
  set report [open $drc_report]
  foreach line [split [read $report] \n] {
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && $net in $trunks && $net ni $found} {
        lappend found $net
      }
    }
  }
  close $report
  return $found
}

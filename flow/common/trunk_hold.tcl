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

# A detailed route with every routed trunk held, then a second one with every net ordinary. Access points are
# found first, while the trunks are ordinary. While a trunk is held the router reports Metal1 spacing against
# its own pin shapes at the via on the pin, which it cannot mend, and its stubborn-tile iterations then take
# minutes each (37 such markers at the station). The held pass is therefore cut at a few iterations, and
# the second pass checks and mends what is left with the trunks released; it moves a trunk only where a
# real violation lies on it, and the trunk report after the stage shows any wire that it puts lower.
proc trunk_held_route {args} {
  pin_access
  set held {}
  foreach net [rules_trunk_nets] {
    if {[$net getWire] ne "NULL"} {
      lappend held [hold_net $net]
    }
  }
  utl::info FLW 63 "holding [llength $held] routed trunk nets"
  set held_args {}
  set skip 0
  foreach arg $args {
    if {$skip} {
      set skip 0
    } elseif {$arg eq "-droute_end_iter"} {
      set skip 1
    } else {
      lappend held_args $arg
    }
  }
  detailed_route -no_pin_access {*}$held_args -droute_end_iter $::env(TRUNK_HELD_ITERATIONS)
  release_nets $held
  detailed_route {*}$args
}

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

# The router's patches (the RECT entries of a routed net in DEF), which the wire path iterator skips, by net
# name. The router took the held trunks for their path shapes alone and laid other nets across a trunk's
# Metal3 patch at a via stack, 12 shorts at the station (run station-trunk-6). odb gives no reader of a
# patch's offsets, so they are read back from the DEF writer.
proc trunk_patches {nets} {
  set wanted {}
  foreach net $nets {
    dict set wanted [$net getName] {}
  }
  set file [file join $::env(RESULTS_DIR) trunk_patches.def]
  write_def $file
  set stream [open $file]
  set patches {}
  set inside 0
  set current ""
  set found 0
  set read 0
  set seen {}
  while {[gets $stream line] >= 0} {
    if {!$inside} {
      set inside [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set current [expr {[dict exists $wanted $name] ? $name : ""}]
      if {$current ne ""} {
        dict set seen $name 1
      }
    }
    if {$current eq "" || [string first RECT $line] < 0} {
      continue
    }
    incr found
    if {[regexp {(?:NEW|ROUTED) (\S+)(?: TAPER)? \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer x y x1 y1 x2 y2]} {
      dict lappend patches $current [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      incr read
    }
  }
  close $stream
  file delete $file
  if {[dict size $seen] != [dict size $wanted]} {
    utl::error FLW 85 "[expr {[dict size $wanted] - [dict size $seen]}] trunk nets not found in the DEF writer's nets"
  }
  if {$read != $found} {
    utl::error FLW 83 "[expr {$found - $read}] trunk patches in a form not read"
  }
  utl::info FLW 84 "$read router patches on [dict size $patches] trunk nets"
  return $patches
}

proc hold_net {net {patches {}}} {
  set special NULL
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    set tech [[ord::get_db] getTech]
    foreach patch $patches {
      lassign $patch layer x1 y1 x2 y2
      set tech_layer [$tech findLayer $layer]
      if {$tech_layer eq "NULL"} {
        utl::error FLW 86 "patch of [$net getName] on unknown layer $layer"
      }
      if {$layer ne [lindex $::rules_signal_layers 0]} {
        odb::dbSBox_create $special $tech_layer $x1 $y1 $x2 $y2 NONE
      }
    }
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

# whether a net's wire has a shape on a layer of each of its pins over that pin
proc trunk_wire_reaches_pins {net} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      lappend shapes [list $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set pin_layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne "NULL"} {
          lappend pin_layers [[$geometry getTechLayer] getName]
        }
      }
    }
    set reached 0
    foreach shape $shapes {
      lassign $shape layers x1 y1 x2 y2
      if {$x2 < [$box xMin] || $x1 > [$box xMax] || $y2 < [$box yMin] || $y1 > [$box yMax]} {
        continue
      }
      foreach layer $layers {
        if {$layer in $pin_layers} {
          set reached 1
        }
      }
      if {$reached} {
        break
      }
    }
    if {!$reached} {
      return 0
    }
  }
  return 1
}

# A detailed route with every routed trunk held as special wiring, so that the router routes every other net
# around the trunks and never moves them; the trunks are ordinary routed nets again afterwards.
#
# The router reads the design once a session, at its first command, and keeps it. Read before the hold, it
# kept the trunks as ordinary nets and routed 28 other nets across their held shapes, which it never reported
# (run station-trunk-5). Read after the hold, it crashes (signal 11) when it writes access points back for the
# held nets' pins. So this is the first router command of its session, on access points found and stored by a
# session of their own (flow/common/pin_access.tcl) while the trunks were ordinary.
proc trunk_held_route {args} {
  if {[info exists ::trunk_router_used]} {
    utl::error FLW 80 "a held route must be the first router command of its session"
  }
  set ::trunk_router_used 1
  set held {}
  set free {}
  set patches [trunk_patches [rules_trunk_nets]]
  foreach net [rules_trunk_nets] {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    # a trunk with a pin that its wire does not reach (a diode from antenna repair) is left to the router
    if {![trunk_wire_reaches_pins $net]} {
      lappend free [$net getName]
    } else {
      set own {}
      if {[dict exists $patches [$net getName]]} {
        set own [dict get $patches [$net getName]]
      }
      lappend held [hold_net $net $own]
    }
  }
  utl::info FLW 63 "holding [llength $held] routed trunk nets; [llength $free] with a pin off their wire left to the router: [lrange $free 0 9]"
  detailed_route -no_pin_access {*}$args
  release_nets $held
}

# Antenna repair after a route, with the trunks held: the checker skips special nets, so the repair never
# takes a trunk's wire away, which the router would then lay again on any layer (run top-trunk-1: one trunk
# that the repair had given a diode came back with 568 um on Metal2 and Metal3). Trunks are judged in the
# trunk pass instead (flow/common/trunk_route.tcl). Returns whether it repaired anything.
proc trunk_antenna_repair {} {
  set held {}
  foreach net [rules_trunk_nets] {
    if {[$net getWire] ne "NULL"} {
      lappend held [hold_net $net]
    }
  }
  set violations [check_antennas]
  if {$violations} {
    repair_antennas
  }
  release_nets $held
  return $violations
}

set ::rules_clock_ports {core_clk axi_clk rx_clk}
set ::rules_memory_pattern {RM_IHPSG13_*}

proc rules_apply_padding {} {
  set present {}
  foreach name $::rules_padded_masters {
    if {[[ord::get_db] findMaster $name] ne "NULL"} {
      lappend present $name
    }
  }
  set_placement_padding -masters $present -left 1 -right 1
}

proc rules_reserved_positions {low high} {
  set pitch $::rules_reserved_pitch
  set positions {}
  for {set k [expr {int(ceil($low / $pitch))}]} {$k * $pitch <= $high + 1e-6} {incr k} {
    lappend positions [expr {$k * $pitch}]
  }
  return $positions
}

proc rules_block_reserved_tracks {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $::rules_reserved_layer]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set half [expr {round($::rules_reserved_width * $dbu / 2)}]
  set top [expr {[$die yMax] / double($dbu)}]
  set count 0
  foreach y [rules_reserved_positions 0 $top] {
    set center [expr {round($y * $dbu)}]
    set low [expr {max([$die yMin], $center - $half)}]
    set high [expr {min([$die yMax], $center + $half)}]
    odb::dbObstruction_create $block $layer [$die xMin] $low [$die xMax] $high
    incr count
  }
  utl::info FLW 1 "blocked $count reserved $::rules_reserved_layer tracks"
}

proc rules_is_buffer {master} {
  return [regexp {_(buf|inv)_\d+$} [$master getName]]
}

proc rules_is_clock_gate {master} {
  return [regexp {_s?lgcp_\d+$} [$master getName]]
}

proc rules_is_partition {master} {
  return [expr {[$master isBlock] && ![string match $::rules_memory_pattern [$master getName]]}]
}

proc rules_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# whether a clock gate's output reaches a partition through buffers only
proc rules_gate_feeds_partition {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[rules_is_partition $master]} {
      return 1
    }
    if {[rules_is_buffer $master]} {
      set next [rules_output_net [$iterm getInst]]
      if {$next ne "NULL" && [rules_gate_feeds_partition $next]} {
        return 1
      }
    }
  }
  return 0
}

# nets from the clock ports to the clock gates and partition clock pins
proc rules_trunk_nets {} {
  set block [ord::get_db_block]
  set pending {}
  foreach name $::rules_clock_ports {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend pending [$bterm getNet]
    }
  }
  set trunks {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $trunks [$net getName]]} {
      continue
    }
    dict set trunks [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set next [rules_output_net $inst]
      if {$next eq "NULL"} {
        continue
      }
      if {[rules_is_buffer $master]} {
        lappend pending $next
      } elseif {[rules_is_clock_gate $master] && [rules_gate_feeds_partition $next]} {
        lappend pending $next
      }
    }
  }
  return [dict values $trunks]
}

# the clock port behind a clock pin, through buffers and clock gates
proc rules_clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[rules_is_clock_gate $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[rules_is_buffer $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc rules_route_trunks {} {
  set trunk [join [list [lindex $::rules_trunk_layers 0] [lindex $::rules_trunk_layers end]] -]
  set signal [join [list [lindex $::rules_signal_layers 1] [lindex $::rules_signal_layers end]] -]
  set_routing_layers -signal $signal -clock $trunk
}

# rectangles of a net's routed wire: {layer x1 y1 x2 y2} in database units, via enclosures included
proc rules_wire_rects {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set rects {}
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
        lassign [$shape getViaXY] via_x via_y
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            lappend rects [list [$layer getName] [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
              [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]]
          }
        }
      } else {
        lappend rects [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $rects
}

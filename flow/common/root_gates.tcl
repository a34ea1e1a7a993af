source $::env(RULES_DIR)/rules.tcl
rules_apply_padding

# Each station's receive gate stands in the west channel level with that station's rx_clk pin, and the core
# gates stand beside the core_clk port, so that the trunks up to the gates are short and run on Metal4 and
# Metal5. The gates are fixed before global placement, and their enable logic is pulled towards them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set channel_x [expr {round(12.0 * $dbu / $site_width) * $site_width}]

proc root_gate_place {inst x y} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      return
    }
  }
  utl::error FLW 41 "no row at [$inst getName]"
}

# The channels between stations carry the top's wiring to the west channel, and the stations block every
# signal layer, so global placement keeps cells out of them. The blockages are soft, so that repair buffers on
# the long wires through a channel can still be legalized there.
set stations {}
foreach inst [$block getInsts] {
  if {[rules_is_partition [$inst getMaster]]} {
    lappend stations [list [[$inst getBBox] yMin] [$inst getBBox]]
  }
}
set stations [lmap item [lsort -integer -index 0 $stations] {lindex $item 1}]
set die [$block getDieArea]
set low [$die yMin]
foreach box [concat $stations [list NULL]] {
  set high [expr {$box eq "NULL" ? [$die yMax] : [$box yMin]}]
  set first [lindex $stations 0]
  if {$high > $low} {
    set blockage [odb::dbBlockage_create $block [$first xMin] $low [$first xMax] $high]
    $blockage setSoft
  }
  if {$box ne "NULL"} {
    set low [$box yMax]
  }
}
utl::info FLW 48 "blocked placement in [expr {[llength $stations] + 1}] channels beside the stations"

# The top's VDD stripe at x = 3080.9 um stands 0.5 um east of the stations' east edge, where the station
# pins' wires run on Metal3, and the router could not clear the spacing to the rails' via stacks under it
# (41 Metal3 spacing markers). That stripe, its straps, vias and pin shape are removed; the rails there are
# fed at the next stripe pair, 75.6 um east.
source [file join [file dirname [info script]] edge_stripe.tcl]

source [file join [file dirname [info script]] station_supply_bridges.tcl]

set core_port [$block findBTerm core_clk]
set core_y [[$core_port getBBox] yMin]
set core_x [expr {[[$block getDieArea] xMax] - round(24.0 * $dbu / $site_width) * $site_width}]
set placed 0
foreach station [$block getInsts] {
  if {![rules_is_partition [$station getMaster]]} {
    continue
  }
  regexp {(\d+)} [$station getName] -> number
  set rx_pin [[$station findITerm rx_clk] getBBox]
  set rx_y [expr {([$rx_pin yMin] + [$rx_pin yMax]) / 2}]
  set core_row [expr {($core_y / $row_height + $number - 2) * $row_height}]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![rules_is_clock_gate [$inst getMaster]] || ![string match "*root_gate$number*" $name]} {
      continue
    }
    if {[string match "*rx_gate*" $name]} {
      root_gate_place $inst $channel_x $rx_y
    } elseif {[string match "*core_gate*" $name]} {
      root_gate_place $inst $core_x $core_row
    } else {
      continue
    }
    lassign [$inst getLocation] x y
    utl::info FLW 42 "$name fixed at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
    incr placed
  }
}
if {$placed != 8} {
  utl::error FLW 43 "fixed $placed root gates, expected 8"
}

source $::env(RULES_DIR)/rules.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc um {value} {
  global dbu
  return [format %.2f [expr {$value / double($dbu)}]]
}

# constraints: every name matches, every endpoint is constrained
sta::redirect_string_begin
read_sdc $::env(FLOW_SDC)
set sdc_log [sta::redirect_string_end]
foreach line [split $sdc_log \n] {
  if {[regexp -nocase {not found|matches nothing|no objects} $line]} {
    fail "constraint matches nothing: $line"
  }
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops
set setup_log [string trim [sta::redirect_string_end]]

# A reset port sampled by a synchronizer is bounded by set_max_delay alone, which check_setup counts
# as unconstrained, so such an endpoint passes when every startpoint behind it is a reset port.
set reset_ports {rx_rst_n core_rst_n axi_rst_n}
set unexplained {}
foreach line [split $setup_log \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "Warning:*" $line]} {
    continue
  }
  set pin [get_pins -quiet $line]
  set only_resets [expr {[llength $pin] == 1}]
  if {$only_resets} {
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {[get_full_name $start] ni $reset_ports} {
        set only_resets 0
      }
    }
  }
  if {!$only_resets} {
    lappend unexplained $line
  }
}
if {[llength $unexplained]} {
  fail "check_setup: [llength $unexplained] unconstrained endpoints or other problems, first [lindex $unexplained 0]"
}

# macros: inside the die, on the manufacturing grid, apart, in R0 and flush with the north and east edges
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set memory_bottom [$die yMax]
set memory_left [$die xMax]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    fail "$name is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "$name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "$name is off the manufacturing grid"
  }
  if {[$inst getOrient] ne "R0"} {
    fail "$name is in [$inst getOrient], not R0"
  }
  if {[$box yMax] != [$die yMax]} {
    fail "$name is not flush with the north edge"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
        && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
  set memory_bottom [expr {min($memory_bottom, [$box yMin])}]
  set memory_left [expr {min($memory_left, [$box xMin])}]
}
set ordered [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 0] - [lindex [$b getOrigin] 0]}}}} $macros]
if {[llength $macros] != 4} {
  fail "[llength $macros] SRAMs placed, 4 expected"
} elseif {[[[lindex $ordered end] getBBox] xMax] != [$die xMax]} {
  fail "the SRAM row is not flush with the east edge"
}
for {set i 1} {$i < [llength $ordered]} {incr i} {
  set west [lindex [regexp -inline {\[(\d+)\]} [[lindex $ordered $i-1] getName]] 1]
  set east [lindex [regexp -inline {\[(\d+)\]} [[lindex $ordered $i] getName]] 1]
  if {$west > $east} {
    fail "SRAM of link $west lies east of link $east"
  }
}

# halo on the pin edge: no cell in it, and at most 15 um
set halo [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
if {$halo > 15 * $dbu} {
  fail "pin-edge halo of [um $halo] um exceeds 15 um"
}
set cell_area 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
  if {[$box yMax] > $memory_bottom - $halo && [$box xMax] > $memory_left} {
    fail "[$inst getName] lies in the SRAM halo"
  }
}

# utilization over the area left for cells
set free [expr {double([$die dx]) * [$die dy] - ([$die xMax] - $memory_left) * double([$die yMax] - $memory_bottom + $halo)}]
set utilization [expr {100.0 * $cell_area / $free}]
puts "utilization [format %.1f $utilization]% of [format %.3f [expr {$free / $dbu / $dbu / 1e6}]] mm2"
# the plan states whole percents, so the figure is judged at that precision
if {round($utilization) > $::env(CHECK_MAX_UTILIZATION)} {
  fail "utilization [format %.1f $utilization]% exceeds $::env(CHECK_MAX_UTILIZATION)%"
}

# pin sides: links and receive pins west, the rest east within the channel
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {[string match {link_*} $name] || [string match {rx_*} $name]} {
    if {[$box xMin] != [$die xMin]} {
      fail "$name is not on the west edge"
    }
  } elseif {[$box xMax] != [$die xMax] || [$box yMax] > $memory_bottom - $halo} {
    fail "$name is not on the east edge below the SRAMs"
  }
}

# routing layers and the reserved tracks
if {$::env(MIN_ROUTING_LAYER) ne [lindex $::rules_signal_layers 1] || $::env(MAX_ROUTING_LAYER) ne [lindex $::rules_signal_layers end]} {
  fail "signal layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}
set topmetal2 [[ord::get_db_tech] findLayer TopMetal2]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $topmetal2} {
        fail "[$net getName] has a shape on TopMetal2"
      }
    }
  }
}
set reserved [[ord::get_db_tech] findLayer $::rules_reserved_layer]
set blocked 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $reserved} {
    incr blocked
  }
}
set expected [llength [rules_reserved_positions 0 [expr {[$die yMax] / double($dbu)}]]]
if {$blocked != $expected} {
  fail "$blocked reserved tracks blocked, $expected expected"
}

# scan chains: one clock domain each, every scan flop on exactly one, none ending on a synchronizer's first stage
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
set on_chain {}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match *_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
# scan pins and ports that a net reaches through buffers
proc scan_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend sinks $iterm
    } elseif {[string match *_buf_* [[$inst getMaster] getName]]} {
      lappend sinks {*}[scan_sinks [rules_output_net $inst]]
    }
  }
  return [concat $sinks [$net getBTerms]]
}

for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set last ""
  set domains {}
  set length 0
  set reached 0
  while {$net ne "NULL"} {
    set next "NULL"
    foreach sink [scan_sinks $net] {
      if {[$sink getName] eq "scan_out\[$chain\]"} {
        set reached 1
      } elseif {[string match *SCD [$sink getName]]} {
        set inst [$sink getInst]
        if {[dict exists $on_chain $inst]} {
          fail "[$inst getName] is on two chains"
          break
        }
        dict set on_chain $inst $chain
        lappend domains [rules_clock_root [$inst findITerm CLK]]
        set last $inst
        incr length
        set next [[$inst findITerm Q] getNet]
      }
    }
    set net $next
  }
  set domains [lsort -unique $domains]
  if {!$reached} {
    fail "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$domains ne [list [lindex $chain_clocks $chain]]} {
    fail "chain $chain runs on [join $domains {, }], not [lindex $chain_clocks $chain]"
  }
  if {$last ne "" && [string match *stage1* [$last getName]]} {
    fail "chain $chain ends on the synchronizer stage [$last getName]"
  }
  puts "scan chain $chain: $length flops on [join $domains {, }]"
}
if {[dict size $on_chain] != $scan_flops} {
  fail "[expr {$scan_flops - [dict size $on_chain]}] of $scan_flops scan flops are on no chain"
}

# trunk cells present at placement (clock gates, root gates, always-on registers) reach Metal4 and Metal5
source [file join [file dirname [info script]] .. common trunk_room.tcl]
trunk_room_init
set trunk_blocked [trunk_count_blocked]
puts "trunk cells: [llength [trunk_cells]], trunk pins without room for a stack: [llength $trunk_blocked]"
if {[llength $trunk_blocked]} {
  fail "[llength $trunk_blocked] trunk pins without room for a stack, first [lindex $trunk_blocked 0]"
}

# supply metal on Metal4 only in the rail stacks' short steps
set metal4 [[ord::get_db_tech] findLayer Metal4]
set longest 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $metal4} {
        set longest [expr {max($longest, [$box getDY], [$box getDX])}]
      }
    }
  }
}
puts "longest Metal4 supply shape [um $longest] um"
if {$longest > 3 * $dbu} {
  fail "a Metal4 supply shape runs [um $longest] um"
}

# supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "$net grid: $message"
  }
}

if {[llength $failures]} {
  puts "placed-design check: [llength $failures] failures"
  exit 1
}
puts "placed-design check: pass"
set status [open $::env(RESULTS_DIR)/check_placed.ok w]
close $status

source $::env(RULES_DIR)/rules.tcl

# The core tree reaches the top's registers at about the stations' insertion delay, and the AXI slave exchanges
# data with core registers in every cycle, so the axi_clk tree is delayed by the difference with clock buffers
# at its root. The tree builder balances each clock on its own and ignores latency set on pins.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_register_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -rise_clock $clock -clock_pins] {
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    if {$reference eq "tas_station" || [string match RM_IHPSG13_* $reference]} {
      continue
    }
    set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc axi_delay_buffer {number} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm axi_clk]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {[$box xMin] / double($dbu) - 20.0}]
  set y [expr {[$box yMin] / double($dbu)}]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [[$bterm getNet] getName]] \
    -buffer_name axi_clk_delay_$number -net_name axi_clk_delay_$number -location [list $x $y]
}

set gap [expr {[mean_register_arrival core_clk] - [mean_register_arrival axi_clk]}]
utl::info FLW 49 "axi_clk registers [format %.3f $gap] ns ahead of core_clk registers"

# buffers are added in fives, and the gap measured again after each five
set count 0
while {$gap > 0.1 && $count < 80} {
  for {set number $count} {$number < $count + 5} {incr number} {
    axi_delay_buffer $number
  }
  incr count 5
  estimate_parasitics -placement
  set gap [expr {[mean_register_arrival core_clk] - [mean_register_arrival axi_clk]}]
}
utl::info FLW 50 "$count delay buffers at the axi_clk root; axi_clk registers [format %.3f $gap] ns ahead"

source [file join [file dirname [info script]] post_cts.tcl]

# The top's fourth ECO round: a buffer beside each of station 0's scan input ports.
#
# The ports scan_in[0] to scan_in[7] stand on the east edge at y = 500 to 551 um, and their input buffers
# were placed beside station 0's scan pins at y = 1,557 to 1,584 um, so each port net carried about 1,050 um
# of wire (0.24 pF on scan_in[5]). A Liberty view gives a port only a lumped capacitance, and the top's views
# were up to 0.076 ns slower than the block on these eight ports at the slow corner (run handoff-views-3).
# Here a sg13g2_buf_8 is put beside each of those ports and drives the long net, with the old input buffer
# and the antenna cells that guarded the long port net as its loads, so the port net is a few microns long.
# The buffer is inserted by the repair tool, which judges the two changed nets by wire-load models in this
# round as it does every net that it makes (the rest of the round is the third round's), and the final
# extraction and sign-off time them from their wires.
rename repair_design eco4_repair_design

proc buffer_scan_inputs {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for {set i 0} {$i < 8} {incr i} {
    set port "scan_in\[$i\]"
    set term [$block findBTerm $port]
    if {$term eq "NULL"} {
      utl::error FLW 62 "no port $port"
    }
    set loads {}
    set buffers 0
    foreach iterm [[$term getNet] getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_buf_\d+$} $master]} {
        incr buffers
      } elseif {$master ne "sg13g2_antennanp"} {
        utl::error FLW 63 "$port drives [$inst getName] ($master), not an input buffer"
      }
      lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
    }
    if {$buffers != 1} {
      utl::error FLW 64 "$port drives $buffers buffers, not one"
    }
    set box [$term getBBox]
    set x [expr {[$box xMin] / double($dbu) - 12.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [[$term getNet] getName] \
      -load_pins $loads -location [list $x $y] -buffer_name eco_port_buffer_${i}_ -net_name eco_port_net_${i}_
    # insert_buffer appends a number to both names
    set buffer [[lindex [[$term getNet] getITerms] 0] getInst]
    utl::info FLW 65 "[$buffer getName] beside $port at ([format %.2f $x], [format %.2f $y]) um drives $loads"
  }
}

proc repair_design {args} {
  buffer_scan_inputs
  eco4_repair_design {*}$args
}

source [file join [file dirname [info script]] top_eco3.tcl]

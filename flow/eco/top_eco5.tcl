# The top's fifth ECO round: a buffer halfway along each register clock leaf whose far registers see a slow
# clock edge.
#
# On the final layout of run top-axi-4, the leaf buffer clkbuf_3_2_0_u_sector_sort/capture_clk_clone4
# (sg13g2_buf_16, at y = 669 um in the east column) drove four registers beside it and three about 700 um
# north of it (u_sector_sort/first[95], second[73] and first[103]). The wire alone gave those three clock pins
# 150.6, 150.5 and 148.8 ps at the typical corner, against sign-off's 150 ps, and 0.188 ns at the slow corner;
# every other register clock pin of the top was under 0.135 ns at the slow corner. Here every register clock
# pin over 0.16 ns at the slow corner on the extracted wires (about 128 ps at typical, by the ratio of those
# three pins) is moved to a new sg13g2_buf_8 (the size that the first round's rule gives every buffer added
# before its repair, flow/eco/top_eco.tcl), placed halfway between the leaf buffer
# and the centre of those pins, so that neither half of the wire carries the whole length. The rest of the
# round is the third round's, which repairs the hold and setup paths that the later clock edge of those
# registers changes.
source [file join [file dirname [info script]] port_access_points.tcl]
rename repair_design eco5_repair_design

proc split_slow_clock_leaves {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slow {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    # the stations' clock pins are driven by the root gates, and their slews stand in the stations' views
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || [get_property $pin slew_max] <= $limit} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      utl::error FLW 87 "clock pin [get_full_name $pin] has no net"
    }
    dict lappend slow [get_full_name $net] $pin
  }
  set count 0
  dict for {net pins} $slow {
    set drivers [get_pins -quiet -of_objects [get_nets $net] -filter "direction==output"]
    if {[llength $drivers] != 1} {
      utl::error FLW 88 "clock net $net has [llength $drivers] drivers"
    }
    set driver [sta::sta_to_db_pin [lindex $drivers 0]]
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^sg13g2_buf_\d+$} $master]} {
      utl::error FLW 89 "clock net $net is driven by [[$driver getInst] getName] ($master), not a buffer"
    }
    set master sg13g2_buf_8
    lassign [$driver getAvgXY] ok dx dy
    set sx 0
    set sy 0
    set loads {}
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      lappend loads [get_full_name $pin]
    }
    set cx [expr {$sx / double([llength $pins])}]
    set cy [expr {$sy / double([llength $pins])}]
    set x [expr {($dx + $cx) / 2.0 / $dbu}]
    set y [expr {($dy + $cy) / 2.0 / $dbu}]
    set slews [lmap pin $pins {format %.4f [get_property $pin slew_max]}]
    insert_buffer -buffer_cell $master -net $net -load_pins $loads -location [list $x $y] \
      -buffer_name eco_clock_buffer_${count}_ -net_name eco_clock_net_${count}_
    utl::info FLW 90 "buffer $master at ([format %.2f $x], [format %.2f $y]) um on $net for $loads (slow-corner slews $slews ns)"
    incr count
  }
  utl::info FLW 91 "$count clock leaves split for register clock pins over $limit ns at the slow corner"
}

proc repair_design {args} {
  split_slow_clock_leaves 0.16
  eco5_repair_design {*}$args
}

source [file join [file dirname [info script]] top_eco3.tcl]

# The top's third ECO round. Two single-strength buffers (place7877, place7880) drove the stations' timer
# inputs at 310 and 319 fF against 300 fF once extracted, which repair_design passed on the nets it judged
# by wire-load models, and setup repair's 0.05 ns margin was taken up by the rerouting after it (-0.028 ns on
# the ECO's own extraction, run top-route-3, round 2). Buffers over their capacitance limit on the extracted
# wires are set one size up here, and setup is repaired to 0.15 ns. The rerouting after this step took another
# timer input from under 275 fF to 302 fF at sign-off (place7976, runs top-eco-11 and top-eco-12), so a buffer
# is set up from 80% of its limit (0.3 pF times its strength in the kit's slow library), found under a design
# limit of 0.24 pF that is lifted again at once.
#
# The reset ports reach the stations' pins through the top's buffers, and in mode shift each path from a
# reset port to a station's flop is bound by one receive period. Sign-off at the top sees the station's part
# as a recovery arc that counts from the station's clock insertion, so it cannot time that bound; flat
# timing with both parts extracted missed it by 0.189 ns, core_rst_n to a ring flop of u_station0, where the
# top's single- and double-strength buffers took 1.9 ns at 1.2 ns slews (run flat-boundary-1). Every buffer
# of the top on a reset port's tree is set to at least sg13g2_buf_8 here.
rename repair_timing eco_repair_timing

proc reset_tree_buffers {port} {
  set found {}
  set term [[ord::get_db_block] findBTerm $port]
  if {$term eq "NULL"} {
    utl::error FLW 59 "no port $port"
  }
  set nets [list [$term getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
        lappend found $inst
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend nets [$pin getNet]
          }
        }
      }
    }
  }
  return $found
}

proc size_reset_trees {} {
  foreach port {core_rst_n rx_rst_n axi_rst_n} {
    set count 0
    foreach inst [reset_tree_buffers $port] {
      regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> size
      if {$size < 8} {
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
        utl::info FLW 60 "[$inst getName] on the tree of $port set to sg13g2_buf_8 from sg13g2_buf_$size"
      }
      incr count
    }
    utl::info FLW 61 "$port reaches $count buffers of the top"
  }
}

proc repair_timing {args} {
  if {"-setup" in $args} {
    size_reset_trees
    set margin [lsearch $args -setup_margin]
    lset args [expr {$margin + 1}] 0.15
    sta::redirect_string_begin
    set_max_capacitance 0.24 [current_design]
    report_check_types -max_capacitance -violators -digits 4
    set_max_capacitance 100 [current_design]
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
      if {![regexp {^(\S+)/X\s+\S+\s+(\S+)\s+-\S+ \(VIOLATED\)} $line -> name load]} {
        continue
      }
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL" || ![regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> size]} {
        continue
      }
      if {$load <= 0.8 * 0.3 * $size} {
        continue
      }
      set stronger [dict get {1 4 2 4 4 8 8 16 16 16} $size]
      $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_$stronger]
      utl::info FLW 58 "$name set to sg13g2_buf_$stronger for its extracted load"
    }
  }
  eco_repair_timing {*}$args
}

source [file join [file dirname [info script]] top_eco2.tcl]

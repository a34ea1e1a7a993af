# The top's third ECO round. Two single-strength buffers (place7877, place7880) drove the stations' timer
# inputs at 310 and 319 fF against 300 fF once extracted, which repair_design passed on the nets it judged
# by wire-load models, and setup repair's 0.05 ns margin was taken up by the rerouting after it (-0.028 ns on
# the ECO's own extraction, run top-route-3, round 2). Buffers over their capacitance limit on the extracted
# wires are set one size up here, and setup is repaired to 0.15 ns.
rename repair_timing eco_repair_timing

proc repair_timing {args} {
  if {"-setup" in $args} {
    set margin [lsearch $args -setup_margin]
    lset args [expr {$margin + 1}] 0.15
    sta::redirect_string_begin
    report_check_types -max_capacitance -violators
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
      if {![regexp {^(\S+)/X\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} {
        continue
      }
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL" || ![regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> size]} {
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

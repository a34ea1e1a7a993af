# The top's ECO is the station's, with two changes. On the top's long nets, repair_design split three nets
# for fanout with single-strength buffers that it judged by wire-load models, and one of them drove 196 fF
# at 1.06 ns, 0.46 ns short of setup at sign-off (run top-eco-1). Every buffer that repair_design adds here
# is set to sg13g2_buf_8.
rename repair_design eco_repair_design

proc repair_design {args} {
  set block [ord::get_db_block]
  set known {}
  foreach inst [$block getInsts] {
    dict set known [$inst getName] 1
  }
  eco_repair_design {*}$args
  set strong [[ord::get_db] findMaster sg13g2_buf_8]
  foreach inst [$block getInsts] {
    if {![dict exists $known [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      $inst swapMaster $strong
      utl::info FLW 54 "[$inst getName] set to sg13g2_buf_8"
    }
  }
}

# Setup repair judges every net that it resizes by wire-load models too, and left a counter's carry chain
# 0.37 ns short at sign-off after reading +0.068 ns (run top-eco-2). Resizing moves no wire, so the extracted
# wires are read again after each round, and the round is repeated on them.
rename repair_timing eco_repair_timing

proc repair_timing {args} {
  set rounds [expr {"-setup" in $args ? 4 : 1}]
  for {set round 0} {$round < $rounds} {incr round} {
    eco_repair_timing {*}$args
    foreach corner {slow fast} {
      read_spef -corner $corner $::eco/eco_$corner.spef
    }
    report_worst_slack -max -digits 3
  }
}

source [file join [file dirname [info script]] eco.tcl]

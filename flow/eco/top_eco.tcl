# The top's ECO is the station's, with two changes.
#
# On the top's long nets, repair_design split three nets for fanout with single-strength buffers that it
# judged by wire-load models, and one of them drove 196 fF at 1.06 ns, 0.46 ns short of setup at sign-off
# (run top-eco-1). Every buffer that repair_design adds here is set to sg13g2_buf_8. Setup repair stopped on
# a signal 11 whenever those nets were left unsplit (runs top-eco-4 to top-eco-6).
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

# A net that repair made ahead of the incremental global route, and that legalization then left in place,
# got no guide and stayed unrouted (two open nets at sign-off, run top-eco-3). Every signal net without a
# wire is marked for the incremental route by reconnecting one of its pins.
rename global_route eco_global_route

proc global_route {args} {
  if {"-end_incremental" in $args} {
    foreach net [[ord::get_db_block] getNets] {
      set iterms [$net getITerms]
      if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" || [llength $iterms] < 2} {
        continue
      }
      set iterm [lindex $iterms end]
      $iterm disconnect
      $iterm connect $net
      utl::info FLW 55 "[$net getName] marked for routing"
    }
  }
  eco_global_route {*}$args
}

source [file join [file dirname [info script]] eco.tcl]

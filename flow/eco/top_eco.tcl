# The top's ECO is the station's, with one change.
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

source [file join [file dirname [info script]] eco.tcl]

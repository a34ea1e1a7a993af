source $::env(RULES_DIR)/rules.tcl
source [file join [file dirname [info script]] .. .. common trunk_hold.tcl]
read_db $::env(ODB_IN)
set_thread_count $::env(THREADS)

# access points for every pin, since the router finds none for a pin of a special net
pin_access

# the routed trunks are held, so that the router routes the rest around them and cannot move them
set held {}
foreach net [rules_trunk_nets] {
  if {[$net getWire] ne "NULL"} {
    lappend held [hold_net $net]
  }
}
utl::info FLW 61 "holding [llength $held] routed trunk nets"

detailed_route -output_drc $::env(REPORT_DIR)/5_route_drc.rpt -verbose 1 -drc_report_iter_step 5 -no_pin_access \
  -droute_end_iter $::env(ROUTE_ITERATIONS)

release_nets $held
write_db $::env(ODB_OUT)

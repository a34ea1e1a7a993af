source $::env(RULES_DIR)/rules.tcl
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] trunk_hold.tcl]
load_design 5_2_trunks.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# the routed trunks are held as special wiring, so that the router routes the rest around them
set ::all_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1 -drc_report_iter_step 5]
trunk_held_route {*}$::all_args

# antenna repair after routing, as the stock stage does it, on every net but the trunks, which stay held
for {set round 0} {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {incr round} {
  if {![trunk_antenna_repair]} {
    break
  }
  trunk_held_route {*}$::all_args
}

source $::env(POST_DETAIL_ROUTE_TCL)
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

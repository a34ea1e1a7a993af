source $::env(RULES_DIR)/rules.tcl
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] trunk_hold.tcl]
load_design $::env(ROUTE_INPUT) $::env(ROUTE_SDC)
set_propagated_clock [all_clocks]

# One round a session: a route with the trunks held, then antenna repair on every net but the trunks, as the
# stock stage does it. Diodes that it adds are legalized under the padding rule, and the result goes to
# another round, after a session that finds their access points.
set round $::env(ROUTE_ROUND)
trunk_held_route -output_drc $::env(REPORTS_DIR)/$::env(ROUTE_DRC) -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1 -drc_report_iter_step 5

set again 0
set rounds [expr {[info exists ::env(ROUTE_ANTENNA_ROUNDS)] ? $::env(ROUTE_ANTENNA_ROUNDS) : $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)}]
if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && $round < $rounds && [trunk_antenna_repair]} {
  set again 1
}
source $::env(POST_DETAIL_ROUTE_TCL)
if {$again || [llength $offending]} {
  orfs_write_db $::env(RESULTS_DIR)/$::env(ROUTE_AGAIN)
  exit
}

check_antennas -report_file $::env(REPORTS_DIR)/$::env(ROUTE_ANTENNA_REPORT)
if {![design_is_routed]} {
  error "Design has unrouted nets."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/$::env(ROUTE_DONE)

source $::env(RULES_DIR)/rules.tcl
source [file join [file dirname [info script]] trunk_room.tcl]

# trunk cells fixed on sites with room for their stacks, before the rest is legalized around them
trunk_room_init
trunk_place_cells

# port budgets count from the built tree's mean arrival, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
repair_timing_helper

rules_apply_padding
detailed_placement
check_placement -verbose

# every trunk pin must reach Metal4 and Metal5 clear of supply metal before the trunks are routed
set blocked [trunk_count_blocked]
utl::info FLW 71 "[llength $blocked] trunk pins without room for a stack to Metal4 and Metal5"
if {[llength $blocked]} {
  utl::error FLW 72 "trunk pins without room: [lrange $blocked 0 9]"
}

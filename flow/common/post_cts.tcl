source $::env(RULES_DIR)/rules.tcl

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

source $::env(RULES_DIR)/rules.tcl

# repair_antennas places its diodes without the padding rule, so they are legalized again with it, and the
# nets of the cells that moved are routed again. The margin leaves little for the repair after detailed routing,
# whose diodes can't be legalized without another route.
repair_antennas -iterations 5 -ratio_margin 20
rules_apply_padding
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antennas.rpt
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

source $::env(RULES_DIR)/rules.tcl

# setup repair at placement, so that placed timing is judged after sizing and buffering
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap

rules_apply_padding

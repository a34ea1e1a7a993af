source $::env(RULES_DIR)/rules.tcl
rules_apply_padding

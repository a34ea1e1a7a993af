source $::env(RULES_DIR)/rules.tcl
set_global_routing_layer_adjustment Metal2-Metal5 0.3
rules_route_trunks

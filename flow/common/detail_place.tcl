source $::env(RULES_DIR)/rules.tcl

# setup repair at placement, so that placed timing is judged after sizing and buffering
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap

rules_apply_padding

# clock gates and always-on registers fixed where their clock pins have room for a stack
source [file join [file dirname [info script]] trunk_room.tcl]
trunk_room_init
trunk_place_cells

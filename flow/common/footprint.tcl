source $::env(RULES_DIR)/rules.tcl
source $::env(PLAN_TCL)

# The write path is not fenced. A fence of the west column and the channel below SRAM 0 was tried, and
# global placement spread the fenced cells over the fence's bounding box, on top of SRAM 0, so that
# legalization moved them 34 um on average and up to 560 um. The link pins on the west edge and the
# rings below their SRAMs pull the write path into the planned area, and the check after placement
# reports how much of it lies there.

rules_block_reserved_tracks

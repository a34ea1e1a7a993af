source $::env(RULES_DIR)/rules.tcl

# setup repair at placement, so that placed timing is judged after sizing and buffering
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap

rules_apply_padding

# the detailed placer crashes on a group once padding is set (checkPadding in placeGroups), so the
# write-path fence guides global placement only and is taken away before legalization
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if {[$group getName] eq "write_path"} {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
      odb::dbRegion_destroy $region
    }
  }
}

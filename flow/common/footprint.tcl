source $::env(RULES_DIR)/rules.tcl
source $::env(PLAN_TCL)

# write-path fence
if {[info exists ::plan_region_prefixes] && [llength $::plan_region_prefixes]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block write_path]
  foreach box $::plan_region_boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
  }
  set group [odb::dbGroup_create $region write_path]
  set members 0
  foreach inst [$block getInsts] {
    # synthesized names escape the generate brackets
    set name [string map {\\ {}} [$inst getName]]
    foreach prefix $::plan_region_prefixes {
      if {[string first "$prefix/" $name] == 0} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  utl::info FLW 3 "write_path region holds $members instances"
}

rules_block_reserved_tracks

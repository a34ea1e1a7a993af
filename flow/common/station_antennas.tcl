source $::env(RULES_DIR)/rules.tcl
rules_apply_padding

# The station's abstract has no antenna values, so check_antennas can't see gates inside it or the gates at
# the top that its outputs drive. A diode is placed beside each station input and beside each gate that a
# station output drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set targets {}
foreach station [$block getInsts] {
  if {![rules_is_partition [$station getMaster]]} {
    continue
  }
  foreach iterm [$station getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend targets [list $net [$iterm getBBox]]
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![rules_is_partition [[$sink getInst] getMaster]]} {
          lappend targets [list $net [$sink getBBox]]
        }
      }
    }
  }
}

set count 0
foreach target $targets {
  lassign $target net box
  set inst [odb::dbInst_create $block $diode "station_antenna_$count"]
  [$inst findITerm A] connect $net
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  incr count
}
utl::info FLW 44 "placed $count diodes at station pins"
global_connect
detailed_placement
check_placement

source $::env(RULES_DIR)/rules.tcl
rules_apply_padding

# The abstracts of a hardened block, the station's at the top and the SRAMs' in the station, leave out the metal
# and gates inside the block, and a block's output driver joins a net only at the block's pin, above the
# metal that leads to the gates it drives. check_antennas can't see either. A diode is placed beside each
# input pin of every block instance (tied pins too) and beside each gate that a block output drives, so each
# such gate has a diode that joins it from Metal1 however the net is routed. The GDS check of the routed
# layout (flow/reports/antenna/antenna_check.sh) counts the metal inside the blocks.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set targets {}
set blocks 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  incr blocks
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend targets [list $net [$iterm getBBox]]
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
          lappend targets [list $net [$sink getBBox]]
        }
      }
    }
  }
}
if {$blocks == 0} {
  utl::error FLW 101 "no block instance in [$block getName]"
}

set count 0
foreach target $targets {
  lassign $target net box
  set inst [odb::dbInst_create $block $diode "block_antenna_$count"]
  [$inst findITerm A] connect $net
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  incr count
}
utl::info FLW 44 "placed $count diodes at the pins of $blocks block instances"
global_connect
detailed_placement
check_placement

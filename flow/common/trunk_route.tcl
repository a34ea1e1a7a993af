source $::env(RULES_DIR)/rules.tcl
source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(TRUNK_STEP)
load_design 5_2_access.odb 5_1_grt.sdc
set block [ord::get_db_block]
set trunk_range [join [list [lindex $::rules_trunk_layers 0] [lindex $::rules_trunk_layers end]] -]
set signal_range [join [list [lindex $::rules_signal_layers 1] [lindex $::rules_signal_layers end]] -]
set trunks [rules_trunk_nets]

# The pins' access points come from the session before, found with the full layer range. The router's range
# here is Metal4 and Metal5 (it takes the range once per session), so each trunk leaves its pin by a via stack
# and has no wire on the lower layers. The trunks are then held as special wiring through the whole route of
# the other nets (flow/common/trunk_hold.tcl). A second pass that checked the trunks with the full range and
# mended them inside windows around their pins, and a full route with the trunks released, each moved trunk
# wire onto Metal3 (8 um and 51 um in run station-trunk-4), and the check pass broke axi_clk at the top
# (DRT-0206 in trial top-trunk-2).
set_routing_layers -signal $trunk_range

# every other signal net is held as special for this pass, and its guides are set aside, since the router
# reads the guides of special nets too
set trunk_names {}
foreach net $trunks {
  dict set trunk_names [$net getName] 1
}
set held {}
set guides {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $trunk_names [$net getName]]} {
    continue
  }
  $net setSpecial
  lappend held $net
  foreach guide [$net getGuides] {
    lappend guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    odb::dbGuide_destroy $guide
  }
}
utl::info FLW 60 "routing [llength $trunks] trunk nets alone"

set drc_report $::env(REPORTS_DIR)/5_2_trunks_${step}_drc.rpt
proc route_trunks {drc_report trunk_names} {
  detailed_route -output_drc $drc_report -verbose 1 -no_pin_access -droute_end_iter $::env(TRUNK_ROUTE_ITERATIONS)
  set failed {}
  set report [open $drc_report]
  foreach line [split [read $report] \n] {
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
      if {[dict exists $trunk_names $name] && $name ni $failed} {
        lappend failed $name
      }
    }
  }
  close $report
  return $failed
}
set failed [route_trunks $drc_report $trunk_names]

# The trunks are the only nets with wire here, and the antenna repair after the full route leaves them alone
# (trunk_antenna_repair in flow/common/trunk_hold.tcl), so they are judged and repaired here. At the top, two
# trunks broke the rule on Metal4 at register clock pins (clknet_5_15_0_core_clk_regs at
# u_output/in_flight[9], ratio 506 against 200; run top-trunk-1). In the first pass the repair's diodes are
# legalized with the padding rule while every other cell is held, and fixed like the other trunk cells; their
# pins get access points in a session of their own, and the next pass routes the trunks to them in this
# range. A trunk can break the rule again at another pin once it is routed to its diode (the top's
# clknet_5_1_0_core_clk_regs, 505 against 200 on Metal4, run top-axi-1), so a second pass repairs as well,
# and the third fails the stage on any trunk still over the ratio.
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_2_trunks_${step}_antennas.log]
if {$step in {route again} && $antennas} {
  set known {}
  foreach inst [$block getInsts] {
    dict set known [$inst getName] 1
  }
  repair_antennas
  rules_apply_padding
  set others {}
  set diodes {}
  foreach inst [$block getInsts] {
    if {![dict exists $known [$inst getName]]} {
      lappend diodes $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend others $inst
    }
  }
  detailed_placement
  foreach inst $others {
    $inst setPlacementStatus PLACED
  }
  foreach inst $diodes {
    $inst setPlacementStatus FIRM
  }
  global_connect
  utl::info FLW 82 "$antennas trunk nets over the antenna ratio; [llength $diodes] diodes added"
  set antennas 0
}

foreach net $held {
  $net clearSpecial
}
foreach entry $guides {
  lassign $entry net layer via_layer box congested jumper to_term
  set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
  $guide setIsJumper $jumper
  $guide setIsConnectedToTerm $to_term
}
set_routing_layers -signal $signal_range -clock $trunk_range
if {$antennas} {
  orfs_write_db $::env(RESULTS_DIR)/5_2_trunks-failed.odb
  utl::error FLW 81 "$antennas trunk nets over the antenna ratio: see 5_2_trunks_${step}_antennas.log"
}
if {[llength $failed]} {
  orfs_write_db $::env(RESULTS_DIR)/5_2_trunks-failed.odb
  utl::error FLW 62 "[llength $failed] trunk nets in router violations: [lrange $failed 0 9]"
}
utl::info FLW 61 "[llength $trunks] trunk nets routed"
orfs_write_db $::env(RESULTS_DIR)/5_2_trunks.odb

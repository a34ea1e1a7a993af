source $::env(RULES_DIR)/rules.tcl
source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(TRUNK_STEP)
load_design [dict get {route 5_2_access.odb repair 5_2_trunks.odb} $step] 5_1_grt.sdc
set block [ord::get_db_block]
set trunk_range [join [list [lindex $::rules_trunk_layers 0] [lindex $::rules_trunk_layers end]] -]
set signal_range [join [list [lindex $::rules_signal_layers 1] [lindex $::rules_signal_layers end]] -]
set trunks [rules_trunk_nets]

# The pins' access points come from the session before, found with the full layer range. In the first pass
# the router's range is Metal4 and Metal5 (it takes the range once per session), so each trunk leaves its
# pin by a via stack. That range leaves the Metal1 pads of the pin vias unchecked, and 18 of them at
# sg13g2_buf_16 outputs stood 0.215 um from the cell's own supply finger, where the wide-metal rule asks
# 0.22 um; the full route then reported 37 Metal1 spacing markers through 64 iterations (run
# station-trunk-3). The second pass therefore checks the trunks again with the full range, and mends them
# with the lower layers closed outside a window around each trunk pin: the trunk report's reach of 0.5 um
# and a spacing more.
if {$step eq "route"} {
  set_routing_layers -signal $trunk_range
  set obstructions {}
} else {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(0.75 * $dbu)}]
  set windows {}
  foreach net $trunks {
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        }
      }
    }
  }

  # the die less the windows, in bands between the windows' edges
  set die [$block getDieArea]
  set edges [list [$die yMin] [$die yMax]]
  foreach window $windows {
    lappend edges [expr {max([$die yMin], min([$die yMax], [lindex $window 1]))}]
    lappend edges [expr {max([$die yMin], min([$die yMax], [lindex $window 3]))}]
  }
  set edges [lsort -integer -unique $edges]
  set closed {}
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set y1 [lindex $edges $i]
    set y2 [lindex $edges $i+1]
    set spans {}
    foreach window $windows {
      lassign $window x1 wy1 x2 wy2
      if {$wy1 < $y2 && $wy2 > $y1} {
        lappend spans [list $x1 $x2]
      }
    }
    set x [$die xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x1 x2
      if {$x1 > $x} {
        lappend closed [list $x $y1 $x1 $y2]
      }
      set x [expr {max($x, $x2)}]
    }
    if {$x < [$die xMax]} {
      lappend closed [list $x $y1 [$die xMax] $y2]
    }
  }
  # each obstruction counts as a minimum-width wire, or the router keeps wide-metal spacing (0.6 um) from it
  set obstructions {}
  foreach layer_name [lrange $::rules_signal_layers 1 [expr {[lsearch $::rules_signal_layers [lindex $::rules_trunk_layers 0]] - 1}]] {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    foreach box $closed {
      set obstruction [odb::dbObstruction_create $block $layer {*}$box]
      $obstruction setEffectiveWidth [$layer getWidth]
      lappend obstructions $obstruction
    }
  }
  utl::info FLW 64 "[llength $windows] trunk pin windows; [llength $obstructions] obstructions close the lower layers around them"
}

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
detailed_route -output_drc $drc_report -verbose 1 -no_pin_access -droute_end_iter $::env(TRUNK_ROUTE_ITERATIONS)

# a trunk left in a violation fails the stage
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

foreach net $held {
  $net clearSpecial
}
foreach entry $guides {
  lassign $entry net layer via_layer box congested jumper to_term
  set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
  $guide setIsJumper $jumper
  $guide setIsConnectedToTerm $to_term
}
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
set_routing_layers -signal $signal_range -clock $trunk_range
if {[llength $failed]} {
  orfs_write_db $::env(RESULTS_DIR)/5_2_trunks_${step}-failed.odb
  utl::error FLW 62 "[llength $failed] trunk nets in router violations: [lrange $failed 0 9]"
}
utl::info FLW 61 "[llength $trunks] trunk nets routed"
orfs_write_db $::env(RESULTS_DIR)/[dict get {route 5_2_trunks.odb repair 5_2_trunks_checked.odb} $step]

source $::env(RULES_DIR)/rules.tcl
read_db $::env(ODB_IN)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# the router takes its layer range once, at pin access
set trunk_range [join [list [lindex $::rules_trunk_layers 0] [lindex $::rules_trunk_layers end]] -]
set signal_range [join [list [lindex $::rules_signal_layers 1] [lindex $::rules_signal_layers end]] -]
set_routing_layers -signal $trunk_range

# access points for every pin, since the router finds none for a pin of a special net
pin_access

# every other signal net is made special for this pass, so that the router leaves it alone
set trunks [rules_trunk_nets]
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || $net in $trunks} {
    continue
  }
  $net setSpecial
  lappend held $net
}

# the router reads the guides of special nets too, so they are kept aside for this pass
set guides {}
foreach net $held {
  foreach guide [$net getGuides] {
    lappend guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    odb::dbGuide_destroy $guide
  }
}
utl::info FLW 60 "routing [llength $trunks] trunk nets alone on $trunk_range, [llength $held] nets held"

set drc_report $::env(REPORT_DIR)/trunks_drc.rpt
detailed_route -output_drc $drc_report -verbose 1 -no_pin_access -droute_end_iter $::env(TRUNK_ROUTE_ITERATIONS)

# a trunk that stays in a violation (a pin under a Metal4 supply stripe or at an SRAM) is left to the full route
set failed {}
set report [open $drc_report]
foreach line [split [read $report] \n] {
  foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net ne "NULL" && $net in $trunks && $net ni $failed} {
      lappend failed $net
    }
  }
}
close $report
foreach net $failed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 62 "[expr {[llength $trunks] - [llength $failed]}] trunk nets routed on $trunk_range, [llength $failed] left to the full route: [lmap net $failed {$net getName}]"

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
write_db $::env(ODB_OUT)

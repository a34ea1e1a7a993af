source $::env(RULES_DIR)/rules.tcl
source [file join [file dirname [info script]] .. .. common trunk_hold.tcl]
read_db $::env(ODB_IN)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# the router takes its layer range once, at pin access
set trunk_range [join [list [lindex $::rules_trunk_layers 0] [lindex $::rules_trunk_layers end]] -]
set signal_range [join [list [lindex $::rules_signal_layers 1] [lindex $::rules_signal_layers end]] -]
set_routing_layers -signal $trunk_range
pin_access

# trunk wiring from the full route set aside, every other net held where it is
set trunks [rules_trunk_nets]
set old_wires {}
foreach net $trunks {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $wire detach
    dict set old_wires $net $wire
  }
}
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || $net in $trunks} {
    continue
  }
  lappend held [hold_net $net]
}
utl::info FLW 63 "routing [llength $trunks] trunk nets again on $trunk_range, [llength $held] nets held"

set drc_report $::env(REPORT_DIR)/trunks_drc.rpt
detailed_route -output_drc $drc_report -verbose 1 -no_pin_access -droute_end_iter $::env(TRUNK_ROUTE_ITERATIONS)

# a trunk still in a violation gets its wiring from the full route back
set failed [report_trunks $drc_report $trunks]
foreach net $trunks {
  if {![dict exists $old_wires $net]} {
    continue
  }
  set old [dict get $old_wires $net]
  if {$net in $failed} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $old attach $net
  } else {
    odb::dbWire_destroy $old
  }
}
utl::info FLW 64 "[expr {[llength $trunks] - [llength $failed]}] trunk nets moved to $trunk_range, [llength $failed] keep their wiring: [lmap net $failed {$net getName}]"

release_nets $held
set_routing_layers -signal $signal_range -clock $trunk_range
write_db $::env(ODB_OUT)

# The top's second ECO round, with antenna repair after its detailed route. The first round's routing of a
# repaired net left u_regs/net7519 at an antenna ratio of 326 on Metal4, against 200 (run top-route-3).
# Diodes that land closer than a site to a padded cell are legalized again by the flow's own step.
set ::eco_common [file normalize [file join [file dirname [info script]] .. common]]

proc eco_route {args} {
  trunk_held_route {*}$args
  set repaired 0
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas
    trunk_held_route {*}$args
    set repaired 1
  }
  if {$repaired} {
    set ::all_args $args
    source $::eco_common/diode_padding.tcl
  }
}

source [file join [file dirname [info script]] top_eco.tcl]

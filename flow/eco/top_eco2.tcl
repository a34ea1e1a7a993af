# The top's second ECO round, with antenna repair after its detailed route. The first round's routing of a
# repaired net left u_regs/net7519 at an antenna ratio of 326 on Metal4, against 200 (run top-route-3).
# Diodes that land closer than a site to a padded cell are legalized again by the flow's own step.
set ::eco_common [file normalize [file join [file dirname [info script]] .. common]]
rename detailed_route eco_detailed_route

proc detailed_route {args} {
  eco_detailed_route {*}$args
  if {[info exists ::eco_diode_padding]} {
    return
  }
  set repaired 0
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas
    eco_detailed_route {*}$args
    set repaired 1
  }
  if {$repaired} {
    set ::eco_diode_padding 1
    set ::all_args $args
    source $::eco_common/diode_padding.tcl
    unset ::eco_diode_padding
  }
}

source [file join [file dirname [info script]] top_eco.tcl]

# Each detailed route writes every port pin's access points back to the database on top of those that it read,
# so the copies double with each route: at the top, each port pin had one distinct access point held 78 times
# after the base route, about 10,000 times after the third ECO round's routing and about 40,000 times after the
# fourth's (the database grew from 41 MB to 2.2 GB). Global routing reads each copy when it sets up its pins,
# and from the fourth round on each start of it took 20 to over 80 minutes (run top-axi-6). Here every copy
# of a port pin's access point but one is removed: points are kept per pin, point and layer, so the pins
# keep exactly the access that they had.
proc dedupe_port_access_points {} {
  set block [ord::get_db_block]
  set total 0
  set removed 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      set aps [$bpin getAccessPoints]
      incr total [llength $aps]
      set seen {}
      foreach ap $aps {
        set key "[$ap getPoint] [[$ap getLayer] getName]"
        if {[dict exists $seen $key]} {
          odb::dbAccessPoint_destroy $ap
          incr removed
        } else {
          dict set seen $key 1
        }
      }
    }
  }
  utl::info FLW 95 "port access points: $removed copies of [expr {$total - $removed}] removed ($total read)"
}

# every database that a session of the round reads is cleared of the copies before anything else reads it
rename read_db eco_read_db_with_copies

proc read_db {args} {
  eco_read_db_with_copies {*}$args
  dedupe_port_access_points
}

source $::env(RULES_DIR)/rules.tcl
source $::env(SCRIPTS_DIR)/load.tcl
# first on the global route, then again once the trunks are routed, for the pins of any diode that the trunk
# pass added (flow/common/trunk_route.tcl), and before each further round of the held route
set sdc [expr {[info exists ::env(ACCESS_SDC)] ? $::env(ACCESS_SDC) : "5_1_grt.sdc"}]
load_design $::env(ACCESS_INPUT) $sdc

# Access points for every pin are found here, in a session of its own, with the flow's full layer range. The
# trunk pass then routes on Metal4 and Metal5 from these points, since the router takes its layer range once
# per session.
pin_access

# The trunk pass does not check a pin via's Metal1 pad against the cell. On the 0.26 um output fingers of
# sg13g2_buf_16 the preferred points lie on the Metal2 track, up to 0.06 um off the finger's centre, and 18
# such vias stood 0.215 um from the cell's own supply finger, where the wide-metal rule asks 0.22 um (run
# station-trunk-3). A trunk pin's preferred point on a finger narrower than 0.3 um is moved to its centre.
set block [ord::get_db_block]
set narrow [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
set moved 0
set seen {}
foreach net [rules_trunk_nets] {
  foreach iterm [$net getITerms] {
    foreach ap [$iterm getPrefAccessPoints] {
      if {[dict exists $seen $ap]} {
        continue
      }
      dict set seen $ap 1
      lassign [$ap getPoint] x y
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne [$ap getLayer] || [$box getDX] >= $narrow || [$box getDY] <= [$box getDX]} {
            continue
          }
          if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            if {$centre != $x} {
              $ap setPoint [odb::new_Point $centre $y]
              incr moved
            }
          }
        }
      }
    }
  }
}
utl::info FLW 65 "$moved trunk access points moved to the centre of their Metal1 finger"
set output [expr {[info exists ::env(ACCESS_OUTPUT)] ? $::env(ACCESS_OUTPUT) : "5_2_access.odb"}]
orfs_write_db $::env(RESULTS_DIR)/$output

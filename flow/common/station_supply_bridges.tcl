# pdngen stops the top's TopMetal1 stripes 3.3 um short of each station, so the stripes laid over the stations'
# supply pins are joined to the pieces in the channels by short TopMetal1 bridges at both ends
set block [ord::get_db_block]
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
set die [$block getDieArea]
set reach [expr {round(8.0 * [$block getDbUnitsPerMicron])}]
set bridges 0
foreach inst [$block getInsts] {
  if {![rules_is_partition [$inst getMaster]]} {
    continue
  }
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  foreach net_name {VDD VSS} {
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $topmetal1} {
          continue
        }
        set x1 [expr {$x + [$shape xMin]}]
        set x2 [expr {$x + [$shape xMax]}]
        odb::dbSBox_create $swire $topmetal1 $x1 [expr {max([$die yMin], [$box yMin] - $reach)}] $x2 [$box yMin] STRIPE
        odb::dbSBox_create $swire $topmetal1 $x1 [$box yMax] $x2 [expr {min([$die yMax], [$box yMax] + $reach)}] STRIPE
        incr bridges 2
      }
    }
  }
}
utl::info FLW 54 "joined the stations' supply stripes to the top's with $bridges TopMetal1 bridges"

# Diodes from the antenna repair after routing are placed without the padding rule. Each one that sits closer
# than a site to a padded cell is legalized again with every other cell held in place, and its net is left for
# the next round's route.
rules_apply_padding
set block [ord::get_db_block]
set site [expr {round($::rules_site_width * [$block getDbUnitsPerMicron])}]
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [$inst isPlaced] && ![regexp {_(fill|decap)_\d+$} [$master getName]]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set offending {}
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set i 0} {$i < [llength $cells]} {incr i} {
    lassign [lindex $cells $i] x1 x2 inst
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
      continue
    }
    foreach j [list [expr {$i - 1}] [expr {$i + 1}]] {
      if {$j < 0 || $j >= [llength $cells]} {
        continue
      }
      lassign [lindex $cells $j] y1 y2 neighbour
      set gap [expr {$j < $i ? $x1 - $y2 : $y1 - $x2}]
      if {$gap < $site && [lsearch -exact $::rules_padded_masters [[$neighbour getMaster] getName]] >= 0} {
        lappend offending $inst
        break
      }
    }
  }
}
utl::info FLW 47 "[llength $offending] diodes closer than a site to a padded cell"

if {[llength $offending]} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $offending $inst] < 0} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  global_route -start_incremental
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst $offending {
    set net [[$inst findITerm A] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  check_placement -verbose
}

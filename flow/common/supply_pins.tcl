# The top's supply pins are its whole TopMetal1 columns.
#
# The grid step made pins only of the stripes that pdngen laid (flow/common/pdn_cut.tcl): over the stations a
# column is the top's copy of a station's supply pin and the pieces that join the copies, all plain wires, so
# the top's abstract declared most columns only in the channels between stations and blocked the rest of them.
# A chip that feeds the block where its TopMetal2 straps cross the declared pins would then have fed it at a
# few points a column. Here every vertical TopMetal1 supply column becomes one pin shape from end to end, so
# that the layout's pin shapes, the abstract and the GDS all give each column whole.
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set columns {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $topmetal1 && [$box getDY] > [$box getDX]} {
        dict lappend columns [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
      }
    }
  }
  if {![dict size $columns]} {
    utl::error FLW 92 "$net_name has no TopMetal1 column"
  }
  set bterms [$net getBTerms]
  if {[llength $bterms] != 1} {
    utl::error FLW 93 "$net_name has [llength $bterms] ports, not one"
  }
  set bterm [lindex $bterms 0]
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set shapes 0
  dict for {span pieces} $columns {
    lassign $span x1 x2
    set pieces [lsort -integer -index 0 $pieces]
    lassign [lindex $pieces 0] low high
    foreach piece [concat [lrange $pieces 1 end] {{{} {}}}] {
      lassign $piece y1 y2
      if {$y1 ne "" && $y1 <= $high} {
        set high [expr {max($high, $y2)}]
        continue
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $topmetal1 $x1 $low $x2 $high
      $pin setPlacementStatus FIRM
      incr shapes
      if {$y1 ne ""} {
        set low $y1
        set high $y2
      }
    }
  }
  utl::info FLW 94 "$net_name: [dict size $columns] TopMetal1 columns declared as $shapes pin shapes"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# The stations' supply bridges (flow/common/station_supply_bridges.tcl) reach 8 um past each station's north
# and south edges, where the top's stripe pieces in the channels meet them. Past the outermost stations, at
# the die's edges, no piece is there, and the final report's grid check stopped on those bridges as shapes
# joined to nothing (PSM-0069, run top-axi-3). A TopMetal1 supply shape no longer than a bridge that touches
# no other TopMetal1 shape or via of its net is removed before the final report.
set block [ord::get_db_block]
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
set reach [expr {round(8.0 * [$block getDbUnitsPerMicron])}]
set removed 0
foreach net_name {VDD VSS} {
  set shapes {}
  set vias {}
  set lone {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[$via getTopLayer] eq $topmetal1 || [$via getBottomLayer] eq $topmetal1} {
          lappend vias $box
        }
      } elseif {[$box getTechLayer] eq $topmetal1} {
        lappend shapes $box
      }
    }
  }
  foreach box $shapes {
    if {[$box getDY] > $reach} {
      continue
    }
    set joined 0
    foreach other [concat $shapes $vias] {
      if {$other ne $box && [$other xMin] <= [$box xMax] && [$other xMax] >= [$box xMin]
          && [$other yMin] <= [$box yMax] && [$other yMax] >= [$box yMin]} {
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend lone $box
    }
  }
  foreach box $lone {
    odb::dbSBox_destroy $box
    incr removed
  }
}
utl::info FLW 87 "removed $removed TopMetal1 supply shapes joined to nothing"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

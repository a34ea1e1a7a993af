proc fail {message} {
  puts "UTILIZATION FAIL $message"
  exit 1
}

if {![info exists ::env(ODB)]} {
  fail "ODB is not set"
}
if {![file exists $::env(ODB)]} {
  fail "missing database $::env(ODB)"
}
read_db $::env(ODB)
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# planned start utilization of the area left for standard cells
set limits {tas_station 53.0 drumlin_tas 50.0}
if {![dict exists $limits $level]} {
  fail "no planned utilization for $level"
}
set limit_pct [dict get $limits $level]

# rows, and those east of the partitions
set row_area 0.0
set column_row_area 0.0
set partition_edges {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![string match RM_IHPSG13_* [$master getName]]} {
    lappend partition_edges [[$inst getBBox] xMax]
  }
}
set column_west [expr {[llength $partition_edges] ? [tcl::mathfunc::max {*}$partition_edges] : ""}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set area [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
  set row_area [expr {$row_area + $area}]
  if {$column_west ne "" && [$box xMin] >= $column_west} {
    set column_row_area [expr {$column_row_area + $area}]
  }
}
if {$row_area == 0} {
  fail "$level has no rows"
}

# cells and macros, fill aside
set cell_area 0.0
set column_cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isFiller] || [regexp {_(fill|decap)_\d+$} [$master getName]]} {
    continue
  } elseif {[$master isCore]} {
    if {![$inst isPlaced]} {
      fail "[$inst getName] is not placed"
    }
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {$column_west ne "" && [$box xMin] >= $column_west} {
      set column_cell_area [expr {$column_cell_area + $area}]
    }
  }
}
if {$cell_count == 0} {
  fail "$level has no placed standard cells"
}

set total_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set row_pct [expr {100.0 * $cell_area / $row_area}]
puts [format "%s core %.0f um2, standard cells %.0f um2 (%d), macros %.0f um2" $level $core_area $cell_area $cell_count $macro_area]
puts [format "%s cells and macros over core %.1f%%" $level $total_pct]
puts [format "%s cells over rows %.1f%% of %.0f um2" $level $row_pct $row_area]

# The top's cells are planned in the column east of the partitions, so that column is judged alone.
set judged_pct $row_pct
if {$column_west ne ""} {
  if {$column_row_area == 0} {
    fail "$level has no rows east of its partitions"
  }
  set judged_pct [expr {100.0 * $column_cell_area / $column_row_area}]
  puts [format "%s cells over rows east of the partitions %.1f%% of %.0f um2" $level $judged_pct $column_row_area]
}

# the plan states whole percents, so the figure is judged at that precision
puts [format "%s start utilization %.1f%% (limit %.0f%%)" $level $judged_pct $limit_pct]
if {round($judged_pct) > $limit_pct} {
  fail [format "%s utilization %.1f%% above the planned %.0f%%" $level $judged_pct $limit_pct]
}
puts "UTILIZATION PASS"

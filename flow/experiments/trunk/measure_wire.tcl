source $::env(RULES_DIR)/rules.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc add_wire {net totals_name} {
  upvar $totals_name totals
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        dict incr totals vias
      } else {
        dict incr totals [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]
      }
    }
  }
}

proc show {label totals dbu} {
  set line {}
  set sum 0
  foreach {key value} $totals {
    if {$key eq "vias"} {
      continue
    }
    lappend line "$key [format %.0f [expr {$value / double($dbu)}]]"
    incr sum $value
  }
  puts "$label: [format %.0f [expr {$sum / double($dbu)}]] um ([join [lsort $line] {, }]), [dict get $totals vias] vias"
}

# whole block and trunks, by layer
set trunks [rules_trunk_nets]
set all {vias 0}
set trunk {vias 0}
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
    continue
  }
  add_wire $net all
  if {$net in $trunks} {
    add_wire $net trunk
  }
}
show "all nets" $all $dbu
show "trunk nets" $trunk $dbu
puts "nets with two or more pins and no wire: $unrouted"

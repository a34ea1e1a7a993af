source [file join [file dirname [info script]] gate_clones.tcl]

# Each station's core gate stands beside the core_clk port, so its gated trunk runs up to 1.5 mm to the station's
# clock pin. The tree builder skips a net with one sink, so the trunk is buffered here, with a clock buffer every
# 500 um along the east column and then across to the pin. On Metal4 and Metal5 a 500 um run adds little to an
# sg13g2_buf_16's own delay, which every buffer left out saves.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer [[ord::get_db] findMaster sg13g2_buf_16]
set step [expr {round(500.0 * $dbu)}]
set added 0
foreach station [$block getInsts] {
  if {![rules_is_partition [$station getMaster]]} {
    continue
  }
  set pin [$station findITerm core_clk]
  set net [$pin getNet]
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] -> from_x from_y
  set box [$pin getBBox]
  set to_x [$box xMax]
  set to_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # points along the path, from the gate up or down the column, then west to the pin
  set points {}
  set length [expr {abs($to_y - $from_y)}]
  set direction [expr {$to_y > $from_y ? 1 : -1}]
  for {set d $step} {$d < $length} {incr d $step} {
    lappend points [list $from_x [expr {$from_y + $direction * $d}]]
  }
  lappend points [list [expr {$to_x + round(20.0 * $dbu)}] $to_y]

  # a chain of buffers, the last one driving the station pin
  set name [$station getName]
  set upstream $net
  $pin disconnect
  set number 0
  foreach point $points {
    set inst [odb::dbInst_create $block $buffer "${name}_core_trunk_$number"]
    set downstream [odb::dbNet_create $block "${name}_core_trunk_net_$number"]
    $downstream setSigType CLOCK
    [$inst findITerm A] connect $upstream
    [$inst findITerm X] connect $downstream
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
    set upstream $downstream
    incr number
    incr added
  }
  $pin connect $upstream
}
utl::info FLW 46 "buffered the stations' core trunks with $added buffers"
global_connect
detailed_placement

# slew, capacitance, setup and hold repair on a routed level, with its extracted wires, as a scripted stage
source $::env(RULES_DIR)/rules.tcl
source [file join [file dirname [info script]] .. common trunk_hold.tcl]
set base $::env(BASE_RESULTS)
set eco $::env(RESULTS_DIR)
set step $::env(ECO_STEP)

# Extracted with the kit's nominal rules, and scaled by 11% either way for the slow and fast corners, as
# sign-off's corners are. The extractor drops the router's patches from the wires it reads, so it runs in a
# session of its own, before the repair on the routed database and again on the ECO's result.
if {$step in {extract extract_final}} {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  set stem [dict get {extract eco extract_final final} $step]
  read_db [expr {$step eq "extract" ? "$base/6_final.odb" : "$eco/6_1_fill.odb"}]
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -res_factor 1.11 -cc_factor 1.11 -gndc_factor 1.11
  write_spef $eco/${stem}_slow.spef
  set factor [expr {0.89 / 1.11}]
  adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
  write_spef $eco/${stem}_fast.spef
  exit
}

# Final report, one corner a session and in the functional mode with the test inputs held, as sign-off
# times it, on the ECO's own extraction.
if {$step in {report_slow report_fast}} {
  set corner [string range $step 7 end]
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
  read_db $eco/6_1_fill.odb
  read_spef $eco/final_$corner.spef
  unset -nocomplain ::env(FLOW_TEST_FREE)
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  set delay [dict get {slow max fast min} $corner]
  set report $::env(REPORTS_DIR)/eco_final_$corner.rpt
  report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -format end -digits 4 > $report
  report_checks -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} -digits 4 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  # No round ends with a pin over its slew or capacitance limit. (Fanout is left to sign-off's electrical
  # check, which counts antenna diodes as capacitance where this report counts them as loads.)
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -digits 4
  set text [sta::redirect_string_end]
  set over [regexp -all -line {\(VIOLATED\)\s*$} $text]
  if {$over} {
    utl::error FLW 87 "$over pins over their slew or capacitance limit at the $corner corner after the ECO:\n$text"
  }
  utl::info FLW 57 "ECO result at the $corner corner: worst [dict get {max setup min hold} $delay] slack [format %.4f [expr {[sta::worst_slack_cmd $delay] * 1e9}]] ns"
  exit
}

# finishing, on the routed result of the held-route rounds
if {$step eq "finish"} {
  read_db $eco/eco_routed.odb
  set block [ord::get_db_block]

  # no signal net may be left without wire
  set open {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend open [$net getName]
    }
  }
  if {[llength $open]} {
    utl::error FLW 56 "[llength $open] signal nets without wire after the ECO's routing: [lrange $open 0 19]"
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  write_db $eco/6_1_fill.odb
  exit
}

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $base/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Repair reads unchanged nets from the extraction and the nets it changes from wire-load models (EST-0027).
# A placement estimate made under the extraction stops repair_design with EST-0104.
foreach corner {slow fast} {
  read_spef -corner $corner $eco/eco_$corner.spef
}

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The rows ran right up to the SRAMs' side edges, and sign-off's rule deck then found cells' wells within
# 3.2 um of the SRAMs' buried n-layer (NBL.c, NBL.d, NW.b1, NW.d). Rows are cut back 4.8 um from each side
# edge, and the cells on the cut sites are legalized again.
remove_fillers
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(4.8 * $dbu)}]
set moved {}
foreach memory [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$memory getMaster] getName]]} {
    continue
  }
  set box [$memory getBBox]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox yMax] <= [$box yMin] || [$rbox yMin] >= [$box yMax]} {
      continue
    }
    set site [$row getSite]
    set width [$site getWidth]
    lassign [$row getOrigin] x y
    set count [$row getSiteCount]
    set end [expr {$x + $count * $width}]
    if {$end > [$box xMin] - $halo && $x < [$box xMin]} {
      set count [expr {([$box xMin] - $halo - $x) / $width}]
    } elseif {$x < [$box xMax] + $halo && $end > [$box xMax]} {
      set start [expr {(([$box xMax] + $halo - $x + $width - 1) / $width) * $width + $x}]
      set count [expr {($end - $start) / $width}]
      set x $start
    } else {
      continue
    }
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    odb::dbRow_destroy $row
    if {$count > 0} {
      odb::dbRow_create $block $name $site $x $y $orient $direction $count $width
    }
  }
  foreach inst [$block getInsts] {
    set ibox [$inst getBBox]
    if {[[$inst getMaster] isCore] && [$ibox yMax] > [$box yMin] && [$ibox yMin] < [$box yMax]
        && (([$ibox xMax] > [$box xMin] - $halo && [$ibox xMin] < [$box xMin])
            || ([$ibox xMin] < [$box xMax] + $halo && [$ibox xMax] > [$box xMax]))} {
      lappend moved [$inst getName]
    }
  }
}
utl::info FLW 52 "rows cut back beside the SRAMs; [llength $moved] cells to legalize again"

# Every net that repair makes or changes from here on gets a guide from the incremental global route.
# Started after the repairs, it left two new nets without guides and unrouted (run top-eco-3).
global_route -start_incremental

# repairs
report_check_types -max_slew -max_capacitance -violators
repair_design -slew_margin 5 -cap_margin 5

# repair_design counted the outputs of two registers at 309 fF against 300 fF on the extracted wires as
# repaired and changed nothing (run station-trunk-3, sign-off electrical). Every output still over 90% of its
# capacitance limit here (0.3 pF times the cell's strength in the kit's slow library), found under a design
# limit that is lifted again at once, is set one size up if it is a buffer, and otherwise gets an
# sg13g2_buf_8 beside it that takes all its loads.
proc eco_heavy_outputs {fraction} {
  sta::redirect_string_begin
  set_max_capacitance [expr {$fraction * 0.3}] [current_design]
  report_check_types -max_capacitance -violators -digits 4
  set_max_capacitance 100 [current_design]
  set text [sta::redirect_string_end]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach line [split $text \n] {
    if {![regexp {^(\S+)/(\w+)\s+\S+\s+(\S+)\s+-\S+ \(VIOLATED\)} $line -> name pin load]} {
      continue
    }
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
      utl::error FLW 78 "no instance $name for a pin over its capacitance limit"
    }
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    set size 1
    regexp {_(\d+)$} $master -> size
    if {$load <= $fraction * 0.3 * $size} {
      continue
    }
    if {[regexp {^sg13g2_buf_(\d+)$} $master] && $size < 16} {
      set stronger [dict get {1 4 2 4 4 8 8 16} $size]
      $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_$stronger]
      utl::info FLW 76 "$name set to sg13g2_buf_$stronger for its extracted load of $load pF"
    } else {
      lassign [$inst getLocation] x y
      set driver [get_pins -of_objects $cell -filter "name==$pin"]
      set buffer eco_load_buffer_$count
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name [get_nets -of_objects $driver]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $buffer -net_name ${buffer}_net
      utl::info FLW 77 "$buffer beside $name/$pin ($master) for its extracted load of $load pF"
    }
    incr count
  }
  utl::info FLW 79 "$count outputs over [expr {round($fraction * 100)}]% of their capacitance limit on extracted wires"
}
eco_heavy_outputs 0.9

# repair_design left one net with its sg13g2_xnor2_1 driver 816 um from its loads, whose two inputs read 2.52
# ns of slew against the kit's limit of 2.51 ns on the extracted wires, and sign-off read 2.538 ns (run
# station-antenna-1, electrical). Every pin still over 90% of the kit's slew limit (2.5074 ns in the slow
# library, the same for every standard-cell pin), found under a design limit that is lifted again at once,
# has its net's driver repaired: a buffer is set one size up, and any other driver gets an sg13g2_buf_8
# beside it that takes all its loads and drives the long wire. Clock nets and nets driven from a port are
# listed and left to the round's final check, which stops the round on any pin over its limit.
proc eco_slow_pins {fraction} {
  set limit 2.5074
  sta::redirect_string_begin
  set_max_transition [expr {$fraction * $limit}] [current_design]
  report_check_types -max_slew -violators -digits 4
  set_max_transition 100 [current_design]
  set text [sta::redirect_string_end]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # every listed pin's net first, since a repair moves a driver's pin onto a new net
  set nets {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+\S+\s+(\S+)\s+-\S+ \(VIOLATED\)} $line -> name slew]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      utl::error FLW 81 "no pin $name for a pin over 90% of its slew limit"
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {![dict exists $nets $net]} {
      dict set nets $net [list $name $slew]
    }
  }
  set count 0
  dict for {net listed} $nets {
    lassign $listed name slew
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
      utl::warn FLW 82 "$name at $slew ns is on [$net getName], a clock net or a port's net, and is not repaired here"
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      utl::error FLW 83 "no driver on [$net getName] for $name at $slew ns"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set size 1
    regexp {_(\d+)$} $master -> size
    if {[regexp {^sg13g2_buf_(\d+)$} $master] && $size < 16} {
      set stronger [dict get {1 4 2 4 4 8 8 16} $size]
      $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_$stronger]
      utl::info FLW 84 "[$inst getName] set to sg13g2_buf_$stronger for $name at $slew ns"
    } else {
      lassign [$inst getLocation] x y
      set buffer eco_slew_driver_$count
      insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $buffer -net_name ${buffer}_net
      utl::info FLW 85 "$buffer beside [$inst getName]/[[$driver getMTerm] getName] ($master) for $name at $slew ns"
    }
    incr count
  }
  utl::info FLW 86 "$count nets with a pin over [expr {round($fraction * 100)}]% of the slew limit on extracted wires"
}
eco_slow_pins 0.9

# Setup repair needs the kit's wire values (RSZ-0089). They are loaded only after repair_design, which
# otherwise splits long nets by length and judges the new pieces by wire-load models: one such buffer drove
# an SRAM input at 0.653 ns (run station-eco-2).
source $::env(PLATFORM_DIR)/setRC.tcl
# On the top's routed database, a gate enable that the flow's wire estimate passed drove 112 fF from a
# single-strength gate with a slew of 1.69 ns, 1.19 ns short of setup at sign-off (run top-route-1).
repair_timing -setup -setup_margin 0.05 -skip_pin_swap
repair_timing -hold -hold_margin 0.02 -skip_pin_swap

# Hold delay cells placed far from an SRAM drive its inputs slowly, and two SRAM data inputs stood at 0.608
# and 0.626 ns against the SRAM view's limit of 0.595 ns on sign-off's extraction (run station-eco-1). Each
# SRAM input whose extracted slew is over 0.5 ns, or whose driver stands over 200 um away on a net that
# repair changed and so reads from wire-load models, gets a buffer halfway along its net.
set halfway 0
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name=~RM_IHPSG13_*"] -filter "direction==input"] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
  if {$driver eq ""} {
    continue
  }
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] ok dx dy
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok lx ly
  set distance [expr {(abs($dx - $lx) + abs($dy - $ly)) / double($dbu)}]
  set source [[sta::sta_to_db_pin $driver] getInst]
  set changed [expr {![dict exists $before [$source getName]]
                     || [lindex [dict get $before [$source getName]] 0] ne [[$source getMaster] getName]}]
  if {$changed ? $distance <= 200 : [get_property $pin slew_max] <= 0.5} {
    continue
  }
  set name eco_slew_buffer_$halfway
  set slew [get_property $pin slew_max]
  insert_buffer -buffer_cell sg13g2_buf_2 -net [get_full_name $net] -load_pins [list [get_full_name $pin]] \
    -location [list [expr {($dx + $lx) / 2.0 / $dbu}] [expr {($dy + $ly) / 2.0 / $dbu}]] \
    -buffer_name $name -net_name ${name}_net
  utl::info FLW 53 "buffer $name on [get_full_name $pin], slew [format %.3f $slew] ns, driver [format %.0f $distance] um away"
  incr halfway
}

# only new and resized cells move in legalization
rules_apply_padding
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && $name ni $moved
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# nets of every new, resized or moved cell are routed again
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 51 "routing [dict size $changed] nets again"
global_route -end_incremental

# The changed nets are routed in sessions of their own, with the trunks held (flow/common/trunk_detail_route.tcl),
# each round followed by antenna repair as in the route stage: the station's ECO once left four of the nets
# that it routed again over the antenna ratio (up to 554 against 200, run station-trunk-4), and a top round
# left u_regs/net7519 at 326 on Metal4 (run top-route-3).
file copy -force $base/6_final.sdc $eco/eco.sdc
write_db $eco/eco_placed.odb
exit

source $::env(RULES_DIR)/rules.tcl
rules_apply_padding

# The depth of a gate's subtree follows the spread of its registers, and latency balancing delays every
# other branch to match the deepest (run station-clock-tree: link 0's crossing registers span 1.46 mm).
# A gate whose registers spread over more than 400 um, half-perimeter, is cloned so that each copy drives
# the registers of one stretch in x, placed at their center; a copy shares the gate's clock, enable and
# test enable.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spread_limit [expr {400.0 * $dbu}]
set gates {}
foreach inst [$block getInsts] {
  if {[rules_is_clock_gate [$inst getMaster]]} {
    lappend gates $inst
  }
}

set cloned 0
set clones 0
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] -> x y
      lappend sinks [list $x $y $iterm]
    }
  }
  if {[llength $sinks] < 2} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$spread <= $spread_limit} {
    continue
  }

  # equal shares of the registers in x order, the first kept by the gate itself
  set groups [expr {int(ceil($spread / $spread_limit))}]
  set sinks [lsort -integer -index 0 $sinks]
  set share [expr {int(ceil([llength $sinks] / double($groups)))}]
  set master [$gate getMaster]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sinks [expr {$group * $share}] [expr {($group + 1) * $share - 1}]]
    if {![llength $members]} {
      continue
    }
    set x [expr {round([::tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members]))}]
    set y [expr {round([::tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members]))}]
    if {$group == 0} {
      $gate setPlacementStatus PLACED
      $gate setLocation $x $y
      continue
    }
    set name "[$gate getName]_clone$group"
    set clone [odb::dbInst_create $block $master $name]
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block "[$net getName]_clone$group"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr clones
  }
  incr cloned
}
global_connect
utl::info FLW 73 "$cloned clock gates with registers over [expr {$spread_limit / $dbu}] um apart cloned into $clones more"

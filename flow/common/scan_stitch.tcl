# stitch the chains by location, each within one clock domain
source $::env(RULES_DIR)/rules.tcl
set block [ord::get_db_block]

# flops by clock domain
set domains {}
set by_q {}
foreach inst [$block getInsts] {
  if {![string match *_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [rules_clock_root [$inst findITerm CLK]]
  if {$clock eq ""} {
    utl::error FLW 5 "no clock port found for scan flop [$inst getName]"
  }
  dict lappend domains $clock $inst
  dict set by_q [[$inst findITerm Q] getNet] $inst
}

# a synchronizer's second stage follows its first, so that no chain ends on a first stage
proc scan_order {flops} {
  global by_q
  set located {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend located [list $inst $x $y]
  }
  set ordered {}
  set band [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set rows {}
  foreach item [lsort -integer -index 2 $located] {
    dict lappend rows [expr {[lindex $item 2] / $band}] $item
  }
  set flip 0
  foreach row [lsort -integer [dict keys $rows]] {
    set items [lsort -integer -index 1 [dict get $rows $row]]
    if {$flip} {
      set items [lreverse $items]
    }
    set flip [expr {!$flip}]
    foreach item $items {
      lappend ordered [lindex $item 0]
    }
  }
  set placed {}
  set result {}
  foreach inst $ordered {
    if {[dict exists $placed $inst]} {
      continue
    }
    lappend result $inst
    dict set placed $inst 1
    if {[string match *stage1* [$inst getName]]} {
      foreach sink [[[$inst findITerm Q] getNet] getITerms] {
        set next [$sink getInst]
        if {[[$sink getMTerm] getName] eq "D" && [string match *stage2* [$next getName]]
            && [lsearch -exact $flops $next] >= 0 && ![dict exists $placed $next]} {
          lappend result $next
          dict set placed $next 1
        }
      }
    }
  }
  if {[string match *stage1* [[lindex $result end] getName]]} {
    set result [linsert [lrange $result 0 end-1] end-1 [lindex $result end]]
  }
  return $result
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 6 "scan port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc scan_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# a buffer between each scan port and its chain, as at every other port, placed at the port for the legalizer
proc scan_port_buffer {block port name net} {
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set inst [odb::dbInst_create $block $master "${name}_buffer"]
  set output [odb::dbNet_create $block "${name}_buffered"]
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set die [$block getDieArea]
  set x [expr {min(max([$pin xMin], [$die xMin]), [$die xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yMin], [$die yMin]), [$die yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $output
}

# free a scan output from its placeholder driver and the port buffer in front of it
proc scan_clear_output {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [scan_loads $net] == 0} {
    set driver [$net getFirstOutput]
    set next "NULL"
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[rules_is_buffer $master] || [string match *_tie* [$master getName]]} {
        set input [$inst findITerm A]
        if {$input ne "NULL"} {
          set next [$input getNet]
        }
        odb::dbInst_destroy $inst
      } else {
        break
      }
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# split each domain into strips across the block, one chain per strip
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
set first_chain [expr {[info exists ::env(SCAN_CHAIN_FIRST)] ? $::env(SCAN_CHAIN_FIRST) : 0}]
foreach clock [lsort -unique $chain_clocks] {
  set chains [lmap chain [lsearch -all -exact $chain_clocks $clock] {expr {$chain + $first_chain}}]
  if {![dict exists $domains $clock]} {
    utl::error FLW 7 "chains [join $chains ,] are set for $clock, which clocks no scan flop"
  }
  set flops {}
  foreach inst [dict get $domains $clock] {
    lappend flops [list $inst [lindex [$inst getLocation] 0]]
  }
  set flops [lmap item [lsort -integer -index 1 $flops] {lindex $item 0}]
  set per_chain [expr {int(ceil([llength $flops] / double([llength $chains])))}]
  foreach chain $chains {
    set members [scan_order [lrange $flops 0 [expr {$per_chain - 1}]]]
    set flops [lrange $flops $per_chain end]
    set previous [scan_port_buffer $block "scan_in\[$chain\]" scan_in_$chain \
      [scan_port_net $block "scan_in\[$chain\]"]]
    foreach inst $members {
      [$inst findITerm SCD] connect $previous
      set previous [[$inst findITerm Q] getNet]
    }
    scan_clear_output $block "scan_out\[$chain\]"
    [$block findBTerm "scan_out\[$chain\]"] connect \
      [scan_port_buffer $block "scan_out\[$chain\]" scan_out_$chain $previous]
    utl::info FLW 8 "scan chain $chain on $clock: [llength $members] flops"
  }
}
foreach clock [dict keys $domains] {
  if {$clock ni $chain_clocks} {
    utl::error FLW 9 "[llength [dict get $domains $clock]] scan flops on $clock have no chain"
  }
}
global_connect

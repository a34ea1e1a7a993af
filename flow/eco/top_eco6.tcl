# The top's sixth ECO round: a clock leaf over the kit's fanout limit gives registers to a sibling leaf, and the
# rest of the round is the third round's.
#
# A clock leaf's loads are counted as sign-off's electrical check counts them against the Liberty fanout
# limit of 8: every input pin on the net except those of antenna diodes, which count as capacitance only.
# Each clock leaf over the limit gives its registers nearest to a sibling leaf (the same master, driven by the
# same net, with room under the limit) to it until both are within the limit, so that the registers keep a
# leaf of the same level and their clock edge moves by no more than the two leaves differ. The two clock
# nets are routed again. A leaf over the limit with no such sibling stops the round. The hold repair of the
# round mends the paths that the fifth round's clock-leaf splits shift, since this round reads those clock
# nets from the fifth round's extraction, where the fifth round's repair had judged them by wire-load models.
source [file join [file dirname [info script]] port_access_points.tcl]
rename repair_design eco6_repair_design

proc clock_leaf_fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc clock_leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc balance_clock_leaves {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} {
      continue
    }
    set fanout [clock_leaf_fanout $net]
    if {$fanout <= $limit} {
      continue
    }
    set driver [clock_leaf_driver $net]
    if {$driver eq "NULL"} {
      utl::error FLW 96 "clock net [$net getName] over the fanout limit has no driver"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {![regexp {^sg13g2_buf_\d+$} [$master getName]] || $input eq "NULL"} {
      utl::error FLW 97 "clock net [$net getName] is driven by [$inst getName] ([$master getName]), not a buffer"
    }
    lassign [$driver getAvgXY] ok dx dy
    # the nearest sibling: the same master on the same input net, with room under the limit
    set sibling NULL
    set best 0
    foreach iterm [$input getITerms] {
      set other [$iterm getInst]
      if {$other eq $inst || [$other getMaster] ne $master || ![$iterm isInputSignal]} {
        continue
      }
      set out NULL
      foreach it [$other getITerms] {
        if {[$it isOutputSignal]} {
          set out $it
        }
      }
      if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        continue
      }
      set room [expr {$limit - [clock_leaf_fanout [$out getNet]]}]
      if {$room < $fanout - $limit} {
        continue
      }
      lassign [$out getAvgXY] ok sx sy
      set distance [expr {abs($sx - $dx) + abs($sy - $dy)}]
      if {$sibling eq "NULL" || $distance < $best} {
        set sibling $out
        set best $distance
      }
    }
    if {$sibling eq "NULL"} {
      utl::error FLW 98 "clock net [$net getName] has [expr {$fanout}] loads and no sibling leaf with room for [expr {$fanout - $limit}]"
    }
    set target [$sibling getNet]
    # the sibling's registers' centre; the registers of the full leaf nearest to it move
    set sx 0
    set sy 0
    set n 0
    foreach iterm [$target getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr n
      }
    }
    set cx [expr {$sx / double($n)}]
    set cy [expr {$sy / double($n)}]
    set candidates {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"
          || [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      lappend candidates [list [expr {abs($x - $cx) + abs($y - $cy)}] $iterm]
    }
    set names {}
    foreach pair [lrange [lsort -real -index 0 $candidates] 0 [expr {$fanout - $limit - 1}]] {
      set iterm [lindex $pair 1]
      $iterm disconnect
      $iterm connect $target
      lappend names [[$iterm getInst] getName]
      incr moved
    }
    foreach changed [list $net $target] {
      if {[$changed getWire] ne "NULL"} {
        odb::dbWire_destroy [$changed getWire]
      }
    }
    utl::info FLW 99 "[$net getName] ($fanout loads) gives [join $names {, }] to [$target getName] of [[$sibling getInst] getName], [format %.1f [expr {$best / double($dbu)}]] um away"
  }
  utl::info FLW 100 "$moved registers moved to a sibling clock leaf for the fanout limit of $limit"
}

proc repair_design {args} {
  balance_clock_leaves 8
  eco6_repair_design {*}$args
}

source [file join [file dirname [info script]] top_eco3.tcl]

# Names the instance under each marker of the GDS antenna check: reads MARKERS (markers.tsv of
# antenna_markers.py) and ODB, and writes OUT with the instance, its master and the nets on its input pins
# (an instance of a block is named with the block, since its gates are inside it).
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set in [open $::env(MARKERS)]
set out [open $::env(OUT) w]
gets $in header
puts $out "$header\tinstance\tmaster\tinput nets"
set count 0
while {[gets $in line] >= 0} {
  set fields [split $line \t]
  set x [expr {round([lindex $fields 2] * $dbu)}]
  set y [expr {round([lindex $fields 3] * $dbu)}]
  set found {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_SPACER"} {
        continue
      }
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
        }
      }
      lappend found [list [$inst getName] [$master getName] [join [lrange $nets 0 7] { }]]
    }
  }
  if {![llength $found]} {
    set found [list [list - - -]]
  }
  foreach hit $found {
    puts $out "$line\t[join $hit \t]"
  }
  incr count
}
close $in
close $out
puts "named $count markers in $::env(OUT)"

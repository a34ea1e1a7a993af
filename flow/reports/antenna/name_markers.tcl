# Names the instance under each marker of the GDS antenna check: reads MARKERS (markers.tsv of
# antenna_markers.py) and ODB, and writes OUT with the instance, its master and the nets on its input pins.
# A marker that the deck reports inside a cell of a block (in the cell's own coordinates) is named from that
# block's database, given in CELL_ODBS as NAME=ODB pairs; without it the marker is written as inside the cell.
proc load_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}
set blocks [dict create]
set top [load_block $::env(ODB)]
dict set blocks [$top getName] $top
foreach pair [expr {[info exists ::env(CELL_ODBS)] ? $::env(CELL_ODBS) : ""}] {
  lassign [split $pair =] cell path
  dict set blocks $cell [load_block $path]
}
set in [open $::env(MARKERS)]
set out [open $::env(OUT) w]
gets $in header
puts $out "$header\tinstance\tmaster\tinput nets"
set count 0
while {[gets $in line] >= 0} {
  set fields [split $line \t]
  set cell [lindex $fields 1]
  set found {}
  if {[dict exists $blocks $cell]} {
    set block [dict get $blocks $cell]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {round([lindex $fields 2] * $dbu)}]
    set y [expr {round([lindex $fields 3] * $dbu)}]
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
        set name [$inst getName]
        if {$cell ne [$top getName]} {
          set name "$cell/$name"
        }
        lappend found [list $name [$master getName] [join [lrange $nets 0 7] { }]]
      }
    }
  }
  if {![llength $found]} {
    set found [list [list "inside $cell" - -]]
  }
  foreach hit $found {
    puts $out "$line\t[join $hit \t]"
  }
  incr count
}
close $in
close $out
puts "named $count markers in $::env(OUT)"

# a level's netlist for timing, with the antenna diodes that its SPEF carries and without fill
read_db $::env(ODB)
set fill {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {_(fill|decap)_\d+$} [$master getName]]} {
      lappend fill [$master getName]
    }
  }
}
write_verilog -remove_cells $fill $::env(NETLIST)

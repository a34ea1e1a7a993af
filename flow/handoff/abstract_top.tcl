# The top's views are written as the stations' are, but with the slew that the chip's driver gives at each
# input port (flow/handoff/port_slews.tcl). An arc has no index for the slew at its input, and the first
# clock buffer took 70 ps longer with the driver's 176 ps slew than with an ideal edge (out_strobe, slow corner).
#
# The clock ports keep the driver itself. From an ideal edge the long net of core_clk added 21 ps of wire and
# 12 ps in the first buffer at the slow corner, where the driver's own model of that net adds neither, so
# every core_clk arc was 34 ps longer than the block's path (out_first[23], run top-axi-5). The driver's
# delay into the pin's lumped capacitance is taken out of the arcs again afterwards (flow/handoff/clock_drivers.py).
rename write_timing_model view_write_timing_model

proc write_timing_model {args} {
  source $::env(VIEWS_DIR)/port_slews_$::env(CORNERS).tcl
  set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
  set_driving_cell -lib_cell $::env(VIEW_CLOCK_DRIVER) -pin X [get_ports $clock_ports]
  view_write_timing_model {*}$args
}

source [file join [file dirname [info script]] .. common abstract.tcl]

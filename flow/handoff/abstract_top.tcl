# The top's views are written as the stations' are, but with the slew that the chip's driver gives at each
# input port (flow/handoff/port_slews.tcl). An arc has no index for the slew at its input, and the first
# clock buffer took 70 ps longer with the driver's 176 ps slew than with an ideal edge (out_strobe, slow corner).
rename write_timing_model view_write_timing_model

proc write_timing_model {args} {
  source $::env(VIEWS_DIR)/port_slews_$::env(CORNERS).tcl
  view_write_timing_model {*}$args
}

source [file join [file dirname [info script]] .. common abstract.tcl]

# register clock-pin slew at the typical corner, where sign-off holds it to 150 ps
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
set_propagated_clock [all_clocks]

foreach clock {core_clk rx_clk} {
  set worst 0.0
  set over 0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > 0.150} {
      incr over
    }
    incr count
  }
  puts [format "%s typical clock-pin slew: worst %.3f ns at %s, %d of %d pins over 0.150 ns" $clock $worst $worst_pin $over $count]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "CLOCK SLEW DONE"

# setup repair on a placed database, to read the paths that sizing and buffering cannot fix
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(RESULTS)/3_place.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

repair_design
repair_timing -setup -skip_pin_swap
estimate_parasitics -placement
report_wns
report_tns
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -digits 3

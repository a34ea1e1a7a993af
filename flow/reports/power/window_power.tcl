set top [expr {[info exists ::env(POWER_TOP)] ? $::env(POWER_TOP) : "drumlin_tas"}]
set limit_pct 16.0

proc fail {message} {
  puts "POWER FAIL $message"
  exit 1
}

# libraries of the chosen corner
set corners {slow slow_1p08V_125C typ typ_1p20V_25C}
if {![dict exists $corners $::env(POWER_CORNER)]} {
  fail "unknown corner $::env(POWER_CORNER)"
}
set corner [dict get $corners $::env(POWER_CORNER)]
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$corner.lib

# netlists
foreach file $::env(POWER_VERILOG) {
  read_verilog $file
}
if {![link_design $top]} {
  fail "$top does not link"
}

# OpenSTA takes the activity of a pin in a clock network from its clock and not from the dump, which
# would run every gated or stopped clock at full rate. The ports therefore carry no clock, and a virtual
# clock of the core period serves read_vcd.
create_clock -name dump_reference -period 8.316

# parasitics: the top's own, then the station's for each placed station
if {$::env(POWER_SPEF) eq "none"} {
  puts "note: no parasitics read, wire load from pin capacitance only"
} else {
  set spef_files $::env(POWER_SPEF)
  set stations [get_cells -filter "ref_name == tas_station"]
  if {[llength $spef_files] != ([llength $stations] ? 2 : 1)} {
    fail "parasitics $spef_files do not match the levels of $top"
  }
  read_spef [lindex $spef_files 0]
  foreach station $stations {
    read_spef -path [get_full_name $station] [lindex $spef_files 1]
  }
  report_parasitic_annotation
}

# leaf cells: the kit's standard cells and the SRAMs, nothing else
set memories {}
set standard_count 0
foreach cell [get_cells -hierarchical *] {
  set ref [get_property $cell ref_name]
  if {[get_property $cell is_hierarchical]} {
    continue
  } elseif {[string match RM_IHPSG13_* $ref]} {
    lappend memories $cell
  } elseif {[string match sg13g2_* $ref]} {
    incr standard_count
  } else {
    fail "[get_full_name $cell] is a $ref, neither a standard cell nor an SRAM"
  }
}
if {$standard_count == 0} {
  fail "no standard cells in $top"
}
puts "$standard_count standard cells, [llength $memories] SRAMs (left out of the figures)"

# one window
proc window_power {name vcd} {
  global memories
  if {![file exists $vcd] || [file size $vcd] == 0} {
    fail "missing dump $vcd"
  }

  # A second dump overwrites the first pin by pin, so the count is taken from this read alone.
  sta::redirect_string_begin
  read_vcd -scope $::env(POWER_SCOPE) $vcd
  set reading [sta::redirect_string_end]
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Annotated (\d+) pin activities} $reading -> annotated]
      || ![regexp {vcd\s+(\d+)} $annotation -> known] || ![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
    fail "activity annotation of the $name window not reported"
  }
  set annotated_pct [expr {100.0 * $annotated / max(1, $known + $missing)}]
  puts "$name window: [format %.1f $annotated_pct]% of pins annotated from $vcd"
  if {$annotated_pct < 95.0} {
    fail "$name window annotates only [format %.1f $annotated_pct]% of pins"
  }

  report_power -digits 4
  set scene [sta::parse_scene keys]
  set design [sta::design_power $scene]
  if {[llength $design] != 24} {
    fail "design power of the $name window not read"
  }
  set total [lindex $design 3]
  set pad [lindex $design 23]
  set memory 0.0
  foreach cell $memories {
    set memory [expr {$memory + [lindex [sta::instance_power $cell $scene] 3]}]
  }
  set standard [expr {$total - $pad - $memory}]
  puts [format "%s window: standard cells %.4f mW, SRAMs %.4f mW" $name [expr {$standard * 1e3}] [expr {$memory * 1e3}]]
  if {!($standard > 0.0)} {
    fail "no standard-cell power in the $name window"
  }
  return $standard
}

set idle [window_power idle $::env(POWER_IDLE_VCD)]
set load [window_power load $::env(POWER_LOAD_VCD)]

set ratio_pct [expr {100.0 * $idle / $load}]
puts [format "idle standard-cell power %.4f mW, full load %.4f mW, ratio %.2f%% (limit %.0f%%, %s corner)" \
  [expr {$idle * 1e3}] [expr {$load * 1e3}] $ratio_pct $limit_pct $::env(POWER_CORNER)]
if {$ratio_pct > $limit_pct} {
  fail [format "idle power is %.2f%% of full load" $ratio_pct]
}
puts "POWER PASS"

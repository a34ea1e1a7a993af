source $::env(RULES_DIR)/rules.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# stripe plan shared by both levels
# TopMetal1 pairs repeat every 75.6 um; the top shifts the offset by the station's origin so that its stripes
# land on the station's supply pins
set stripe_width 2.2
set stripe_spacing 6.4
set stripe_pitch 75.6
set stripe_offset $::env(PDN_STRIPE_OFFSET)
set strap_width 1.0
set strap_spacing [expr {$::rules_reserved_pitch - $strap_width}]
set strap_offset [expr {$::rules_reserved_pitch / 2}]

# core grid
# Metal1 rails and Metal5 both run horizontally, so each rail reaches TopMetal1 by a via stack. pdngen
# lays the stack's lower part to Metal4 stripes under the TopMetal1 stripes; the post-grid step cuts
# those stripes into one short Metal4 step per rail and lands Via4 and TopVia1 between reserved tracks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width $stripe_width -spacing $stripe_spacing \
  -pitch $stripe_pitch -offset $stripe_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $stripe_width -spacing $stripe_spacing \
  -pitch $stripe_pitch -offset $stripe_offset
add_pdn_connect -grid core -layers {Metal1 Metal4}

# SRAM grid
# Metal5 straps cross the Metal4 supply pins midway between reserved tracks
set memory_cell RM_IHPSG13_2P_512x32_c2_bm_bist
set memory_y ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $memory_cell} {
    set memory_y [expr {[[$inst getBBox] yMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  }
}
if {$memory_y ne ""} {
  set memory_offset [expr {fmod($strap_offset - $memory_y, $::rules_reserved_pitch) + $::rules_reserved_pitch}]
  define_pdn_grid -name memory -macro -cells $memory_cell -grid_over_boundary
  add_pdn_stripe -grid memory -layer Metal5 -width $strap_width -spacing $strap_spacing \
    -pitch [expr {2 * $::rules_reserved_pitch}] -offset $memory_offset
  add_pdn_connect -grid memory -layers {Metal4 Metal5}
  # pdngen leaves the crossings with six of the TopMetal1 stripes without a via (PDN-0110, 312 in all over
  # SRAMs 0 and 1); each strap still reaches TopMetal1 at the other stripes over its SRAM
  add_pdn_connect -grid memory -layers {Metal5 TopMetal1}
}


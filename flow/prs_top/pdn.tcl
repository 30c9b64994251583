# Power grid of prs_top

source $::env(TOP_FLOORPLAN_TCL)

lassign [dict get $::prs_floorplan core] core_x0 core_y0 core_x1 core_y1
set bump_pitch [dict get $::prs_floorplan bump_pitch]
set bump_strap_width [dict get $::prs_floorplan bump_strap_width]
lassign [dict get $::prs_floorplan bump_vdd] vdd_x vdd_y

# Connect the supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails and straps over the rows
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

# Cross the whole core with M7, VDD and VSS 5.4 um apart, over the tiles too
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing [expr {5.4 - 0.544}] -pitch 10.8 -offset 1.0

# Run three M8 and three M9 straps under each bump row and column, VSS
# 25 um from VDD, so that each pad feeds its straps across its width
set rail_spacing [expr {$bump_pitch / 2 - $bump_strap_width}]
foreach offset [dict get $::prs_floorplan bump_strap_offsets] {
  add_pdn_stripe -grid top -layer M8 -width $bump_strap_width -spacing $rail_spacing -pitch $bump_pitch \
    -offset [expr {$vdd_y + $offset - $core_y0}] -starts_with POWER
  add_pdn_stripe -grid top -layer M9 -width $bump_strap_width -spacing $rail_spacing -pitch $bump_pitch \
    -offset [expr {$vdd_x + $offset - $core_x0}] -starts_with POWER
}

# Join the layers
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Spread the V6 and V8 cuts, because at pdngen's own pitch their arrays
# break the cut spacing rules of the kit's deck.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Land the M7 straps on the tiles' M6 supply pins
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells prs_tile -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# Over the SRAM, a mesh of its own from its M4 supply pins up to M8 straps
# that cross the M9 straps of both rails' bumps over it. The SRAM draws a
# quarter of the top's power in under 1% of its area, and the drop analysis
# feeds its current in at its pins' middles. The M8 straps over it carry VDD
# and VSS in turn, in place of the core's, so that each rail reaches the M9
# straps of its own bumps; the dense M5 and M6 spread its current onto them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.513
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 1.6 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid sram -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114

# Power grid
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails on the cell rows
set rail_width 0.018
set rail_pitch [expr {2 * $row_height}]
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins

# Lower straps, the platform's pitch of twenty rows
set strap_pitch 5.4
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513

# Upper straps, 1.6 um wide to pass the deck
set upper_width 1.6
set upper_spacing 0.8
set pin_pitch [expr {4 * $strap_pitch}]
# M7 and M8 at half the pin pitch, so that M6 and M7 carry current at most 5.4 um to the next layer
set mesh_pitch [expr {$pin_pitch / 2}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.8 -pitch $mesh_pitch -offset 2.7
add_pdn_stripe -grid core -layer M8 -width $upper_width -spacing $upper_spacing -pitch $mesh_pitch -offset 2.7
add_pdn_stripe -grid core -layer M9 -width $upper_width -spacing $upper_spacing -pitch $pin_pitch -offset 2.7

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock via arrays break V6 and V8 spacing: space the cuts out
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $v6_cut_pitch $v6_cut_pitch]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $v8_cut_pitch $v8_cut_pitch]

# Macro grids
# The halo is half the placement halo. At the full halo the core's M5 straps ended 13 nm short of the
# VSS rail of the first row above the RSMs, and pdngen dropped every via to that rail.
set macro_grid_halo [expr {$macro_halo / 2}]
set macro_strap_pitch 1.35
set macro_upper_pitch 4.32
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $::env(MACRO_MASTERS) \
  -halo [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_strap_pitch -offset 0.3
# Two pairs over a register file, four over an RSM
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.8 -pitch $macro_upper_pitch -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch [list $v6_cut_pitch $v6_cut_pitch]
add_pdn_connect -grid macros -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

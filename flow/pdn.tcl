# Power grid. Rails on M1 and M2, straps on M5 to M9, block pins on M9.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_m5 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_m6 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch $strap_pitch_m7 -offset 1.0

# mesh above the signal layers
set mesh_spacing [expr {$strap_pitch_mesh / 2.0 - $strap_width_mesh}]
add_pdn_stripe -grid core -layer M8 -width $strap_width_mesh -spacing $mesh_spacing -pitch $strap_pitch_mesh \
  -offset $strap_offset_mesh
add_pdn_stripe -grid core -layer M9 -width $strap_width_mesh -spacing $mesh_spacing -pitch $strap_pitch_mesh \
  -offset $strap_offset_mesh

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock via arrays from V6 up break the cut spacing rules, so the cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The macros' supply pins are M4 bars across their width, reached from the M5 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells "$bank_master $table_master" \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# The kit gives M8 and M9 no sheet resistance, which stops the drop analysis (PSM-0021).
# They take M7's value, as sign-off does.
set tech [ord::get_db_tech]
set sheet [[$tech findLayer M7] getResistance]
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance $sheet
}

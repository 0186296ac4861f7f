source flow/tile/settings.tcl
set build $::env(BUILD_DIR)

read_db $build/scan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# grid
# M3 and M4 carry no straps, because the register file's read buses need
# them; the rails reach the M5 straps through via stacks only
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap5_width -pitch $strap5_pitch -offset $strap5_offset -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width $strap6_width -pitch $strap6_pitch -offset $strap6_offset -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

write_db $build/pdn.odb
write_def $build/pdn.def

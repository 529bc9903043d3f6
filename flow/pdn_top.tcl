source $::env(FLOW_DIR)/platform.tcl

read_db $::env(OUT)/floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The top's own cells get the partition's pattern up to M7, with M7 straps at
# half the partition's pitch so that each 9 um channel between partitions holds
# a pair. M8 and M9 carry nothing but the mesh.
lassign $::env(BUMP_STRAP) strap_offset strap_width strap_spacing strap_pitch
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(M5_PITCH) -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(M6_PITCH) -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch $::env(TOP_M7_PITCH) -offset 2.0
# The bump map in flow/pucch_top_bumps.toml assumes this M9 pattern: VDD first,
# centred on the offset.
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_offset -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_offset -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Via stacks from the mesh's M8 land on the partitions' M7 power pins.
define_pdn_grid -name heads -voltage_domains CORE -macro -cells pucch_head -grid_over_boundary
add_pdn_connect -grid heads -layers {M7 M8}

# MACROS
set halo "$::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)"
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo $halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

write_stage pdn

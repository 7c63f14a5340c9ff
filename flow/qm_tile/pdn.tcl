# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails and M5 straps feed the top's rows, and M6 and M7 cross the partitions to reach their M5
# supply pins. Sign-off feeds each partition's power into its M5 pins along the partition's middle
# row, so M6 and M7 are dense and the M8/M9 mesh carries several VDD and VSS pairs per
# bump pitch. One pair lies under every bump column and row, so that each bump's footprint lands
# on a strap of its own rail. Run the mesh out to the die's edge, so that the bumps along it are
# fed over their whole pad. Offsets count from the core.
set mesh_pitch [expr {double($::env(BUMP_PITCH)) / $::env(MESH_PAIRS_PER_BUMP)}]
set pair_offset [expr {fmod($::env(BUMP_PITCH) / 2.0 - $::env(MESH_PAIR_SPACING) / 2.0 - $::env(MESH_STRAP_WIDTH) - $::env(CORE_MARGIN), $mesh_pitch)}]
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 1.35 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 6.25 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width $::env(MESH_STRAP_WIDTH) -spacing $::env(MESH_PAIR_SPACING) \
  -pitch $mesh_pitch -offset $pair_offset -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $::env(MESH_STRAP_WIDTH) -spacing $::env(MESH_PAIR_SPACING) \
  -pitch $mesh_pitch -offset $pair_offset -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 and V8 cut arrays at the default pitch break the deck's cut spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITION SUPPLY PINS
set partition_masters [lsort -unique [lmap inst [concat $ports [list $central]] {[$inst getMaster] getName}]]
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_masters \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid partitions -layers {M5 M6}

pdngen

# ONE CORNER
# Each view is written in a session of its own: with several corners loaded,
# every view takes the slow corner's clock-to-output.
set corner $::env(ABSTRACT_CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {L R SL} {
  foreach library [glob $lib_dir/asap7sc7p5t_*_${vt}VT_${corner}_nldm_2\[12\]*.lib*] {
    read_liberty $library
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# ROUTED PARTITION
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# VIEWS
# The timing model counts from the clock pin, so no source latency goes in.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}

# TILE VIEWS
# Write one corner a session with that corner's libraries and partition views alone, because
# with several loaded every view takes the slow corner's clock-to-output. Keep ABSTRACT_VIEW set,
# because only then do the constraints leave out the drivers that the timing model would count
# into every arc.
if {![info exists ::env(ABSTRACT_VIEW)]} {
  error "tile views: ABSTRACT_VIEW is not set, so the constraints would drive the ports"
}
set corner $::env(ABSTRACT_CORNER)
set libraries [dict get [dict create SS $::env(SLOW_LIB_FILES) TT $::env(TYPICAL_LIB_FILES) FF $::env(FAST_LIB_FILES)] $corner]
foreach library $libraries {
  read_liberty $library
}
read_db $::env(TOP_DIR)/$::env(TOP_HANDOFF).odb
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_DIR)/$::env(TOP_HANDOFF).spef

# The timing model counts from the clock pins, so no source latency goes in.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}

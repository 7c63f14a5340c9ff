# ONE CORNER
# Write each view in a session of its own, because with several corners loaded
# every view takes the slow corner's clock-to-output. The constraints leave out
# the port drivers only with ABSTRACT_VIEW set.
if {![info exists ::env(ABSTRACT_VIEW)]} {
  error "partition views: ABSTRACT_VIEW is not set, so the constraints would drive the ports"
}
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
  set lef_file $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  # Clip the bloated obstructions to the outline, because they reach 23 nm past
  # it and hide the edge pins from the top's router.
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die xMax]]
  set height [ord::dbu_to_microns [$die yMax]]
  set handle [open $lef_file]
  set lines [split [read $handle] "\n"]
  close $handle
  set clipped {}
  set in_obstruction 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      set x0 [expr {max(0.0, $x0)}]
      set y0 [expr {max(0.0, $y0)}]
      set x1 [expr {min($width, $x1)}]
      set y1 [expr {min($height, $y1)}]
      set line [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent $x0 $y0 $x1 $y1]
    }
    lappend clipped $line
  }
  set handle [open $lef_file w]
  puts -nonewline $handle [join $clipped "\n"]
  close $handle
}

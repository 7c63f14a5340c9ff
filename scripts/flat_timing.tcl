# Flat timing of the tile across both levels, one corner a session: the top's and the
# partitions' routed netlists are linked into one design, each with its own extracted
# parasitics. Every missing file or unread figure stops the run with an error.
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set corner [setting FLAT_CORNER slow]
set corner_tag [dict get {slow SS fast FF} $corner]
set out_dir [setting FLAT_TIMING_DIR build/qm_tile-flat]
set lib_dir [setting FLAT_LIB_DIR $::env(FLOW_HOME)/platforms/asap7/lib/NLDM]
set top_dir [setting FLAT_TOP_DIR build/qm_tile]
set top_stage [setting FLAT_TOP_STAGE 6_final]
set port_dir [setting FLAT_PORT_DIR build/qm_port/results/asap7/qm_port/base]
set central_dir [setting FLAT_CENTRAL_DIR build/qm_central/results/asap7/qm_central/base]
set instances [dict create \
  u_port0 $port_dir/6_final.spef u_port1 $port_dir/6_final.spef \
  u_port2 $port_dir/6_final.spef u_port3 $port_dir/6_final.spef \
  u_central $central_dir/6_final.spef]

proc need {path} {
  if {![file readable $path]} {
    error "flat timing: missing $path"
  }
  return $path
}

# LIBRARIES
set libraries [glob -nocomplain $lib_dir/asap7sc7p5t_*_*VT_${corner_tag}_nldm_2\[12\]*.lib*]
if {[llength $libraries] < 12} {
  error "flat timing: only [llength $libraries] cell libraries for $corner_tag in $lib_dir"
}
foreach library $libraries {
  read_liberty $library
}
read_liberty [need $lib_dir/fakeram_256x128.lib]
read_liberty [need $lib_dir/fakeram7_256x32.lib]

# NETLISTS
read_verilog [need $port_dir/6_final.v]
read_verilog [need $central_dir/6_final.v]
read_verilog [need $top_dir/$top_stage.v]
link_design qm_tile

# CONSTRAINTS
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [need constraints/qm_tile.sdc]
set_propagated_clock [all_clocks]

# PARASITICS
read_spef [need $top_dir/$top_stage.spef]
dict for {instance spef} $instances {
  read_spef -path $instance [need $spef]
}

# REPORTS
proc figure {pattern command} {
  with_output_to_variable text {eval $command}
  if {![regexp $pattern $text - value]} {
    error "flat timing: no figure in the output of '$command': $text"
  }
  return $value
}

proc worst_path {side from_pins to_pins} {
  with_output_to_variable text {
    report_checks -path_delay $side -through $from_pins -through $to_pins -format end -group_path_count 1
  }
  if {![regexp {\n\s*(\S+)\s+\(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $text - endpoint slack]} {
    error "flat timing: no $side path through [llength $from_pins] and [llength $to_pins] pins: $text"
  }
  return [list $endpoint $slack]
}

set summary [open $out_dir/flat_timing_$corner.txt w]
foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  set worst [figure {worst slack \S+ ([-0-9.]+)} "report_worst_slack -$side -digits 1"]
  set total [figure {tns \S+ ([-0-9.]+)} "report_tns -$side -digits 1"]
  set port_out [get_pins -filter "direction == output" u_port*/xq_*]
  set port_in [get_pins -filter "direction == input" u_port*/xq_*]
  set central_in [get_pins -filter "direction == input" u_central/xq*]
  set central_out [get_pins -filter "direction == output" u_central/xq*]
  lassign [worst_path $side $port_out $central_in] to_central to_central_slack
  lassign [worst_path $side $central_out $port_in] to_port to_port_slack
  set line [format "FLAT %s %s wns %.1f tns %.1f port_to_central %.1f (%s) central_to_port %.1f (%s)" \
    $corner $check $worst $total $to_central_slack $to_central $to_port_slack $to_port]
  puts $line
  puts $summary $line
  report_checks -path_delay $side -format full_clock_expanded -group_path_count 20 -endpoint_path_count 1 \
    > $out_dir/worst_${corner}_$check.rpt
  report_checks -path_delay $side -through $port_out -through $central_in -format full_clock_expanded \
    > $out_dir/port_to_central_${corner}_$check.rpt
  report_checks -path_delay $side -through $central_out -through $port_in -format full_clock_expanded \
    > $out_dir/central_to_port_${corner}_$check.rpt
}
close $summary

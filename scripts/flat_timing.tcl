# SETTINGS
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set corner [setting FLAT_CORNER slow]
set corner_tag [dict get {slow SS fast FF} $corner]
set mode [setting FLAT_MODE func]
set out_dir [setting FLAT_TIMING_DIR build/views/timing]
set budget_file [setting FLAT_BUDGET_FILE ""]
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

# PARASITICS AND CONSTRAINTS
# The parasitics come first, as in sign-off's own sessions, because the
# constraints place the port budgets at the mean clock arrival of the registers,
# which must be measured on the extracted wires. Without them the reference
# register was picked on unannotated wires and could lie some 20 ps from the
# extracted mean. They are read again after the constraints, whose loads and
# drivers would otherwise be timed on the first reading alone.
proc read_parasitics {top_spef instances} {
  read_spef [need $top_spef]
  dict for {instance spef} $instances {
    read_spef -path $instance [need $spef]
  }
}
read_parasitics $top_dir/$top_stage.spef $instances

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc [need constraints/qm_tile.sdc]
set_propagated_clock [all_clocks]
read_parasitics $top_dir/$top_stage.spef $instances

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

# The func mode keeps the file names that the targets check reads.
set tag [expr {$mode eq "func" ? $corner : "${corner}_$mode"}]
set summary [open $out_dir/flat_timing_$tag.txt w]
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
  set line [format "FLAT %s %s wns %.1f tns %.1f port_to_central %.1f (%s) central_to_port %.1f (%s) mode %s" \
    $corner $check $worst $total $to_central_slack $to_central $to_port_slack $to_port $mode]
  puts $line
  puts $summary $line

  # The tile's message inputs, which carry delay cells for their hold.
  with_output_to_variable text {
    report_checks -path_delay $side -from [get_ports -filter "direction == input" tx*_msg*] -format end \
      -group_path_count 1
  }
  if {![regexp {\n\s*(\S+)\s+\(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $text - message_end message_slack]} {
    error "flat timing: no $check path from the message inputs: $text"
  }
  set line [format "MESSAGE %s %s slack %.1f (%s) mode %s" $corner $check $message_slack $message_end $mode]
  puts $line
  puts $summary $line

  # PATH GROUPS
  set groups 0
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set line [format "GROUP %s %s %s %s slack %.1f from %s to %s" $corner $mode $check \
      [$path_end path_group_name] [sta::time_sta_ui [$path_end slack]] \
      [get_full_name [$path_end startpoint]] [get_full_name [$path_end pin]]]
    puts $line
    puts $summary $line
    incr groups
  }
  if {$groups == 0} {
    error "flat timing: no $check path in any group"
  }

  report_checks -path_delay $side -format full_clock_expanded -group_path_count 20 -endpoint_path_count 1 \
    > $out_dir/worst_${tag}_$check.rpt
  report_checks -path_delay $side -through $port_out -through $central_in -format full_clock_expanded \
    > $out_dir/port_to_central_${tag}_$check.rpt
  report_checks -path_delay $side -through $central_out -through $port_in -format full_clock_expanded \
    > $out_dir/central_to_port_${tag}_$check.rpt
}
close $summary

# BOUNDARY FIGURES
# Count the figures at each partition pin from the clock arrival at the instance's register
# nearest its mean (late for setup, early for hold), as a -reference_pin budget does. A budget of
# the partition is then the delay that the rest of the tile takes in front of or behind the pin.
# Clock reconvergence credit is left out.
if {$budget_file eq ""} {
  exit
}

# Over both edges that core_clk launches, take the earliest and latest arrival, or the latest
# early and the earliest late required time. An edge that no path reaches shows as "---" and is
# skipped.
proc edge_figures {command pin} {
  with_output_to_variable text {$command -digits 2 $pin}
  if {![regexp {\(core_clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $text - rise_early rise_late fall_early fall_late]} {
    return {}
  }
  set early [lsearch -all -inline -regexp [list $rise_early $fall_early] {^-?[0-9.]+$}]
  set late [lsearch -all -inline -regexp [list $rise_late $fall_late] {^-?[0-9.]+$}]
  if {[llength $early] == 0 || [llength $late] == 0} {
    return {}
  }
  if {$command eq "report_arrival"} {
    return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
  }
  return [list [tcl::mathfunc::max {*}$early] [tcl::mathfunc::min {*}$late]]
}

proc uncertainty {side} {
  with_output_to_variable text {
    report_checks -path_delay $side -group_path_count 1 -endpoint_path_count 1 -format full -digits 2
  }
  if {![regexp {(-?[0-9.]+)\s+[-0-9.]+\s+clock uncertainty} $text - value]} {
    error "flat timing: no clock uncertainty in the worst $side path"
  }
  return [expr {abs($value)}]
}

set period [sta::time_sta_ui [[get_clocks core_clk] period]]
set setup_uncertainty [uncertainty max]
set hold_uncertainty [uncertainty min]
set register_pins [all_registers -clock_pins -edge_triggered]
set budgets [open $budget_file w]
puts $budgets [format "# corner %s mode %s period %.1f setup_uncertainty %.1f hold_uncertainty %.1f" \
  $corner $mode $period $setup_uncertainty $hold_uncertainty]
dict for {instance spef} $instances {
  # REFERENCE REGISTER
  # Macros and clock gates are no sinks of the partition's tree.
  set arrivals {}
  set pin_objects {}
  foreach pin $register_pins {
    set name [get_full_name $pin]
    if {![string match $instance/* $name]} continue
    set cell [get_property [$pin instance] ref_name]
    if {[string match fakeram* $cell] || [string match ICG* $cell]} continue
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text - early late]} continue
    dict set arrivals $name [expr {($early + $late) / 2.0}]
    dict set pin_objects $name $pin
  }
  if {[dict size $arrivals] == 0} {
    error "flat timing: no core_clk registers in $instance"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set nearest [lindex [lsort -real -index 1 [lmap {name at} $arrivals {list $name [expr {abs($at - $mean)}]}]] 0 0]
  with_output_to_variable text {report_arrival -digits 3 [dict get $pin_objects $nearest]}
  regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text - reference_early reference_late
  puts $budgets [format "reference %s %.2f %s %d %.2f %.2f" $instance $mean $nearest [dict size $arrivals] \
    $reference_early $reference_late]

  # PINS
  set untimed 0
  foreach boundary [get_pins $instance/*] {
    set port [string range [get_full_name $boundary] [string length $instance/] end]
    set direction [get_property $boundary direction]
    if {$port eq "clk_core"} continue
    set inside {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [string map {[ \\[ ] \\]} $instance/$port]]] {
      if {[get_property $pin is_hierarchical] || ![string match $instance/* [get_full_name $pin]]} continue
      set pin_direction [get_property $pin direction]
      if {($direction eq "input" && $pin_direction eq "input") || ($direction eq "output" && $pin_direction eq "output")} {
        lappend inside $pin
      }
    }
    set command [expr {$direction eq "input" ? "report_arrival" : "report_required"}]
    set early {}
    set late {}
    foreach pin $inside {
      set figures [edge_figures $command $pin]
      if {[llength $figures]} {
        lappend early [lindex $figures 0]
        lappend late [lindex $figures 1]
      }
    }
    if {[llength $early] == 0} {
      puts $budgets "untimed $instance $port $direction"
      incr untimed
      continue
    }
    if {$direction eq "input"} {
      set max_delay [expr {[tcl::mathfunc::max {*}$late] - $reference_late}]
      set min_delay [expr {[tcl::mathfunc::min {*}$early] - $reference_early}]
    } else {
      set max_delay [expr {$period - $setup_uncertainty + $reference_early - [tcl::mathfunc::min {*}$late]}]
      set min_delay [expr {$reference_late + $hold_uncertainty - [tcl::mathfunc::max {*}$early]}]
    }
    puts $budgets [format "pin %s %s %s %.1f %.1f" $instance $port $direction $max_delay $min_delay]
  }
  puts "FLAT $corner budgets of $instance: mean clock arrival [format %.1f $mean] ps, $untimed pins untimed"
}
close $budgets

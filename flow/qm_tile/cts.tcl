source flow/qm_tile/load.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set central [lindex [insts_of_master qm_central] 0]
set ports [insts_of_master qm_port]
set channel $::env(CHANNEL_WIDTH)
set edge $::env(TILE_EDGE_SPACE)

source flow/qm_tile/htree.tcl
source flow/qm_tile/tap_report.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LOCAL TREES
# Under each local tap the ungated registers get a branch buffer of their own, so that they and
# every clock gate form separate branches that can be balanced against each other.
set delay_cell $::env(CTS_DELAY_CELL)
set local_delay_cell $::env(CTS_LEAF_CELL)
set reg_net [[[$block findBTerm clk_reg] getNet] getName]

set local_branches [dict create]
set tree_nets [list $reg_net]
dict for {tap spec} $taps {
  if {![string match local_* $tap]} continue
  lassign $spec branch spot pins tap_cell
  set tap_net [output_net $tap_cell]
  set plain {}
  set gates {}
  foreach iterm [$tap_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates "[$inst getName]/[[$iterm getMTerm] getName]"
    } else {
      lappend plain "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  set tap_branches {}
  if {[llength $gates] && [llength $plain]} {
    set inst [insert_buffer -buffer_cell $local_delay_cell -load_pins [get_pins $plain] -location $spot \
      -buffer_name clk_local_plain -net_name clk_local_plain_net]
    set plain_cell [get_full_name $inst]
    lappend clock_tree_cells $plain_cell
    lappend tap_branches [list $plain_cell/A [output_net $plain_cell]]
  } elseif {[llength $plain]} {
    lappend tap_branches [list {} $tap_net]
  }
  foreach pin $gates {
    lappend tap_branches [list $pin [output_net [lindex [split $pin /] 0]]]
  }
  dict set local_branches $tap $tap_branches
  foreach entry $tap_branches {
    lappend tree_nets [[lindex $entry 1] getName]
  }
}
foreach iterm [[$block findNet $reg_net] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm getIoType] eq "INPUT" && [string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[output_net [$inst getName]] getName]
  }
}
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_size 16 -max_skew 20
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin slow]}]
  }
  return [expr {$total / [llength $pins]}]
}

# BRANCH BALANCE
# Early branches get delay buffers at their input until they are within 10 ps of the latest.
dict for {tap tap_branches} $local_branches {
  if {[llength $tap_branches] < 2} continue
  for {set round 0} {$round < 30} {incr round} {
    set means {}
    foreach entry $tap_branches {
      lassign $entry input net
      lappend means [list [mean_arrival [register_sinks $net]] $input]
    }
    set means [lsort -real -index 0 $means]
    lassign [lindex $means 0] early_at early_input
    set late_at [lindex $means end 0]
    if {$late_at - $early_at <= 10} break
    lassign [dict get $taps $tap] - spot
    set inst [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $early_input] -location $spot \
      -buffer_name clk_branch_delay -net_name clk_branch_delay_net]
    lappend clock_tree_cells [get_full_name $inst]
    estimate_parasitics -placement
  }
  puts [format "branches of %s: within %.1f ps after %d delay buffers" $tap [expr {$late_at - $early_at}] $round]
}

# LOCAL TREE DELAY
# Each local tree is brought to the partition trees' insertion by delay buffers right after
# its tap, so that the top's registers are not clocked ahead of the partitions' flops.
foreach tap [dict keys $taps] {
  if {![string match local_* $tap]} continue
  lassign [dict get $taps $tap] branch spot pins tap_cell
  for {set round 0} {$round < 40} {incr round} {
    set tap_at [clock_arrival $tap_cell/Y slow]
    set total 0.0
    set sinks [local_sinks $tap]
    foreach pin $sinks {
      set total [expr {$total + [clock_arrival $pin slow]}]
    }
    set tree [expr {$total / [llength $sinks] - $tap_at}]
    if {$tree >= $::env(PARTITION_INSERTION) - 10} break
    set inst [insert_buffer -buffer_cell $local_delay_cell -net [get_nets -of_objects [get_pins $tap_cell/Y]] \
      -location $spot -buffer_name clk_local_delay -net_name clk_local_delay_net]
    lappend clock_tree_cells [get_full_name $inst]
    estimate_parasitics -placement
  }
  # The last delay buffer is resized to the drive that lands nearest the target.
  if {$round > 0} {
    set best {}
    foreach size $::env(CTS_DELAY_SIZES) {
      replace_cell [get_cells [get_full_name $inst]] $size
      estimate_parasitics -placement
      set total 0.0
      foreach pin $sinks {
        set total [expr {$total + [clock_arrival $pin slow]}]
      }
      set tree [expr {$total / [llength $sinks] - [clock_arrival $tap_cell/Y slow]}]
      lappend best [list [expr {abs($tree - $::env(PARTITION_INSERTION))}] $size $tree]
    }
    lassign [lindex [lsort -real -index 0 $best] 0] - size tree
    replace_cell [get_cells [get_full_name $inst]] $size
    estimate_parasitics -placement
  }
  puts [format "local tree %s: %.1f ps from its tap after %d delay buffers" $tap $tree $round]
}

# TAP BALANCE
# A tap that arrives early gets a delay buffer at its input, until the spread is within the budget.
for {set round 0} {$round < 8} {incr round} {
  set arrivals {}
  foreach tap [dict keys $taps] {
    dict set arrivals $tap [clock_arrival [tap_pin $tap] slow]
  }
  set order [lsort -real -stride 2 -index 1 $arrivals]
  lassign [lrange $order 0 1] early_tap early_at
  set late_at [lindex $order end]
  puts [format "tap balance round %d: spread %.1f ps, earliest %s" $round [expr {$late_at - $early_at}] $early_tap]
  if {$late_at - $early_at <= 0.8 * $::env(TAP_SPREAD_LIMIT)} break
  lassign [dict get $taps $early_tap] branch spot pins tap_cell
  set inst [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $tap_cell/A] -location $spot \
    -buffer_name clk_tap_delay -net_name clk_tap_delay_net]
  lappend clock_tree_cells [get_full_name $inst]
  set_net_routing -layers $trunk_layers [get_nets -of_objects [get_pins [get_full_name $inst]/Y]]
  estimate_parasitics -placement
}

# LEGALIZE
detailed_placement
foreach name $clock_tree_cells {
  [$block findInst $name] setPlacementStatus FIRM
}
set_dont_touch [get_cells $clock_tree_cells]

# TIMING REPAIR
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_tap_report $::env(TOP_DIR)/reports/tap_report_before_repair.txt
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
set failures [write_tap_report $::env(TOP_DIR)/reports/tap_report.txt]
puts [exec cat $::env(TOP_DIR)/reports/tap_report.txt]
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(STAGE_OUTPUT)
if {$failures} {
  error "the clock tree misses $failures of its budgets; see the tap report"
}

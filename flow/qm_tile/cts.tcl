source flow/qm_tile/load.tcl
source flow/qm_tile/clock.tcl
source flow/qm_tile/tap_report.tcl
source $::env(PARTITION_INSERTION_FILE)
set central [lindex [insts_of_master qm_central] 0]
set ports [insts_of_master qm_port]
set channel $::env(CHANNEL_WIDTH)
set edge $::env(TILE_EDGE_SPACE)

proc estimate_clock_parasitics {} {
  estimate_parasitics -placement
}

source flow/qm_tile/htree.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LOCAL TREES
# Under each local tap the ungated registers get a branch buffer of their own, so that they and
# every clock gate form separate branches that can be balanced against each other.
set local_delay_cell $::env(LOCAL_DELAY_CELL)
set reg_net [[[$block findBTerm clk_reg] getNet] getName]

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
    set plain_cell [clock_buffer $local_delay_cell clk_local_plain_$tap $spot $plain]
    lappend tap_branches [list $plain_cell/A [output_net $plain_cell]]
  } elseif {[llength $plain]} {
    lappend tap_branches [list {} $tap_net]
  }
  foreach pin $gates {
    lappend tap_branches [list $pin [output_net [lindex [split $pin /] 0]]]
  }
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
local_cells_usable 1
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_size 16 -max_skew 20 \
  -root_buf $::env(LOCAL_TREE_ROOT) -buf_list $::env(LOCAL_TREE_BUFFERS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BALANCE
dict for {tap spec} $taps {
  if {![string match local_* $tap]} continue
  balance_local_branches $tap [lindex $spec 3] 10
}
dict for {tap spec} $taps {
  if {![string match local_* $tap]} continue
  balance_local_insertion $tap [lindex $spec 3]
}
local_cells_usable 0

# The trunk and the H-tree run on M6 and M7, so they are priced at M6 while the taps are
# balanced. The route stage balances them again on routed wires.
set_wire_rc -clock -layer M6
estimate_parasitics -placement
balance_taps [expr {0.8 * $::env(TAP_SPREAD_LIMIT)}]
set_wire_rc -clock -layer M5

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
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
write_tap_report $::env(TOP_DIR)/reports/tap_report_cts.txt "placement estimates"
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(STAGE_OUTPUT)

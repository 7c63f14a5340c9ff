set tree_built 1
source flow/qm_tile/load.tcl
source flow/qm_tile/clock.tcl
source flow/qm_tile/tap_report.tcl
source $::env(PARTITION_INSERTION_FILE)
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -congestion_report_file $::env(TOP_DIR)/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
write_tap_report $::env(TOP_DIR)/reports/tap_report_global_route.txt "global routes, before balancing"

# CLOCK BALANCE ON ROUTED WIRES
# Placement estimates price the M6 and M7 trunk well above its routed value, so the taps and
# local trees are balanced again here, with every new buffer routed before it is measured.
proc estimate_clock_parasitics {} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}

set clock_tree_cells {}
unset_dont_touch [get_cells clk_*]
global_route -start_incremental

# Tap, branch and local delays chosen on placement estimates can overshoot once the trees are
# routed, so they go and are balanced afresh, the taps first. The local trees meet the tile's
# mean arrival, which the partitions' taps set, and a local tap's own delay lies above them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clk_delay_(tap|branch|local)_} [$inst getName]]} {
    drop_clock_buffer [$inst getName]
  }
}
estimate_clock_parasitics
balance_taps [expr {0.8 * $::env(TAP_SPREAD_LIMIT)}]

local_cells_usable 1
dict for {tap tap_cell} [find_taps] {
  if {![string match local_* $tap]} continue
  balance_local_branches $tap $tap_cell 10
  balance_local_insertion $tap $tap_cell
}
local_cells_usable 0

# TIMING REPAIR
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clk_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
set_dont_touch [get_cells clk_*]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(TOP_DIR)/reports/congestion_after_repair.rpt
estimate_parasitics -global_routing
write_tap_report $::env(TOP_DIR)/reports/tap_report_route.txt "global routes, after balancing and repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# DETAILED ROUTE
detailed_route -output_drc $::env(TOP_DIR)/reports/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
write_db $::env(STAGE_OUTPUT)

set tree_built 1
source flow/qm_tile/load.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CLOCK TRUNK LAYERS
set trunk_nets {}
foreach net [$block getNets] {
  if {[string match clk_trunk_* [$net getName]] || [string match clk_htree_* [$net getName]] \
      || [string match clk_tap_u_* [$net getName]] || [string match clk_tap_delay* [$net getName]] \
      || [$net getName] eq "clk_core"} {
    lappend trunk_nets [$net getName]
  }
}
set_net_routing -layers $::env(CLOCK_TRUNK_LAYERS) [get_nets $trunk_nets]

# GLOBAL ROUTE
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -congestion_report_file $::env(TOP_DIR)/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(TOP_DIR)/reports/congestion_after_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# DETAILED ROUTE
detailed_route -output_drc $::env(TOP_DIR)/reports/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
write_db $::env(STAGE_OUTPUT)

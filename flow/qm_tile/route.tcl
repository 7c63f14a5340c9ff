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
# The local trees' last delay buffer may be resized below, so those buffers may move again when
# they are legalized; the tree stage left them FIRM, and a larger one then overlapped its tap.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clk_delay_local_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
global_route -start_incremental

# Branch delays chosen on placement estimates can overshoot once the branches are routed, so
# they go and the branches are balanced afresh.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clk_delay_branch_* [$inst getName]]} {
    drop_clock_buffer [$inst getName]
  }
}
estimate_clock_parasitics
dict for {tap tap_cell} [find_taps] {
  if {![string match local_* $tap]} continue
  balance_local_branches $tap $tap_cell 10
  balance_local_insertion $tap $tap_cell
}

# tap delays rebalanced from scratch
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clk_delay_tap_* [$inst getName]]} {
    drop_clock_buffer [$inst getName]
  }
}
estimate_clock_parasitics
balance_taps [expr {0.8 * $::env(TAP_SPREAD_LIMIT)}]

# MESSAGE INPUT DELAY
# The message inputs tx{o}_msg and their valid bits enter the top's message registers, which
# hang on the late plain branch of the local north tree. Flat timing measures their hold from a
# register of the central partition at the mean arrival, which is about 50 ps earlier, and left
# them +0.02 ps at the fast corner in release 1.1 (Clocking of the tile, "Flat hold margin").
# A delay cell behind each input buffer adds about 19 ps there, and about 45 ps of the 433 ps that
# the 560 ps input budget leaves them at the slow corner. The cells are named as hold buffers, and
# count as such.
set message_delays 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![regexp {^tx[0-3]_msg(_valid|\[[0-9]+\])$} [$bterm getName]]} continue
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match input* [[[lindex $loads 0] getInst] getName]]} {
    set net [output_net [[[lindex $loads 0] getInst] getName]]
  }
  # The input buffers are under dont_touch, so the cell goes in front of the loads.
  set loads [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"]
  if {![llength $loads]} continue
  set name hold_message_$message_delays
  insert_buffer -load_pins $loads -buffer_cell HB2xp67_ASAP7_75t_R -buffer_name $name -net_name ${name}_net
  incr message_delays
}
puts "message inputs: $message_delays delay cells"
if {$message_delays == 0} {
  error "message inputs: no delay cells placed"
}

# TILE OUTPUT DELAY
# The tile's outputs tx{o}_* leave the output stations, which hang on the top's own trees. At the
# fast corner those lie about 20 ps ahead of the partitions' registers, which make most of the
# tile's mean clock arrival, and the flat timing, which counts the outputs' minimum delay from
# that mean, left them -2.2 ps in a trial build of release 1.2. A delay cell in front of each
# output buffer adds about 12 ps there. They are named as hold buffers, and count as such.
set output_delays 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![string match tx* [$bterm getName]]} continue
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match output* [[$iterm getInst] getName]]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} continue
  set input_net [[$driver findITerm A] getNet]
  set source_driven 0
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source_driven 1
    }
  }
  if {!$source_driven} continue
  # The output buffers are under dont_touch, which also bars a cell at their input, so it is
  # lifted for the insertion alone.
  set buffer [get_cells [$driver getName]]
  unset_dont_touch $buffer
  set name hold_output_$output_delays
  insert_buffer -load_pins [get_pins [$driver getName]/A] -buffer_cell HB1xp67_ASAP7_75t_R \
    -buffer_name $name -net_name ${name}_net
  set_dont_touch $buffer
  incr output_delays
}
puts "tile outputs: $output_delays delay cells"
if {$output_delays == 0} {
  error "tile outputs: no delay cells placed"
}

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

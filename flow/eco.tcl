# LEVEL SETTINGS
set level $::env(ECO_LEVEL)
set output $::env(ECO_OUTPUT)
set_thread_count $::env(NUM_CORES)

# LIBRARIES AND DESIGN
define_corners slow fast
foreach library $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# PARASITICS
# The kit has one set of extraction rules, so both corners may read the same file.
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -violators

# REPAIR
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# The buffers at the ports are kept from removal, but one far from its port may need a larger
# size for the slew limit, so they are free for the design repair and kept again after it.
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
      lappend port_buffers $inst
      $inst setDoNotTouch 0
    }
  }
}
repair_design
foreach inst $port_buffers {
  $inst setDoNotTouch 1
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)

# Repair hold once more in each sign-off mode with its own constraints, because the mean clock
# arrival that the port budgets count from moves with the registers that a mode times.
foreach mode $::env(ECO_MODES) {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
}

# PLACE THE CHANGES
# lock unchanged cells
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } elseif {[[$inst getMaster] getType] eq "CORE"} {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $changed] new or resized cells"

# ROUTE THE CHANGES
# nets of new, resized or moved cells
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $output.drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0

# FILL AND VIEWS
# Write the database and the DEF before extraction, which drops the router's patches.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $output.odb
write_def $output.def
write_verilog $output.v

# EXTRACTION
# Use the extraction rules' values, because the platform gives M8 and M9 no resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $output.spef
foreach scene {slow fast} {
  read_spef -corner $scene $output.spef
}
puts "eco: after, in the last sign-off mode"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -violators

if {[file exists flow/$level/eco.tcl]} {
  source flow/$level/eco.tcl
}

set tree_built 1
source flow/qm_tile/load.tcl
source flow/qm_tile/clock.tcl
source flow/qm_tile/tap_report.tcl
source $::env(PARTITION_INSERTION_FILE)
set_propagated_clock [all_clocks]

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# VIEWS
# Write the database and the DEF before extraction, which drops the router's patches.
write_db $::env(STAGE_OUTPUT)
write_def $::env(TOP_DIR)/6_final.def
write_verilog $::env(TOP_DIR)/6_final.v
write_sdc $::env(TOP_DIR)/6_final.sdc
source flow/qm_tile/bumps.tcl

# EXTRACTION
# Use the extraction rules' values, because the platform gives M8 and M9 no resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(TOP_DIR)/6_final.spef

# FUNCTIONAL TIMING
# Time as sign-off does, with the functional mode's constraints and the written SPEF read once
# for each corner.
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach scene {slow fast} {
  read_spef -corner $scene $::env(TOP_DIR)/6_final.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -scene slow -group_path_count 5 -format end
report_checks -path_delay min -scene fast -group_path_count 5 -format end
report_checks -path_delay min -scene fast -format full_clock_expanded
report_design_area

# CELL MIX
# The specification caps SLVT at 25% of cells and hold buffers at 10% of cell area. Fill, decap
# and taps are not counted.
set counts {L 0 R 0 SL 0}
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] - flavour]} {
    dict incr counts $flavour
  }
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
puts [format "cells: %d, LVT %d, RVT %d, SLVT %d (%.1f%%), %d hold buffers of %.1f um2 in %.1f um2 (%.1f%%)" \
  $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}] \
  $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]

# TAP REPORT
# A missed budget is judged by the clock check of the handed-off database, so that the ECO can
# still run on this one.
set failures [write_tap_report $::env(TOP_DIR)/6_final.tap_report.txt "extracted, after routing"]
puts "tap report: $failures budgets missed"

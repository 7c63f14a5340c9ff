source flow/qm_tile/load.tcl

# SCAN STITCH
# A first placement gives the flops places, so that the chains can be stitched by location.
global_placement -density $::env(PLACE_DENSITY)
source flow/qm_tile/scan.tcl

# PORT BUFFERS
# Sign-off wants a buffer at each port that switches, so a plain buffer is named (the freed
# delay cells would be chosen otherwise), and repairs may not take it out again.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER_CELL)
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend port_buffers [[$iterm getInst] getName]
    }
  }
}
set_dont_touch [get_cells $port_buffers]
puts "[llength $port_buffers] port buffers kept"

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)
source flow/qm_tile/metal_revision.tcl
source flow/spares.tcl

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
report_design_area

write_db $::env(STAGE_OUTPUT)

# PIN GROUPS
set block [ord::get_db_block]
proc pins_named {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}
set link_pins [pins_named $block {rx_*}]
set central_pins [pins_named $block {xq_*}]
set control_pins [pins_named $block {cfg_* scan_* rst_core_n}]

# EDGES
# Port 0 stands in the southwest quadrant (R0), with its west and south edges on
# the tile's edges. The link enters on the west edge beside the logic band,
# the central partition's pins sit on the east edge next to the northeast
# corner, which is nearest the tile centre, and the clock pin is at that corner.
set die [$block getDieArea]
set height [ord::dbu_to_microns [$die yMax]]
set pitch [expr {2 * 0.048}]
set link_span [expr {1.2 * [llength $link_pins] * $pitch}]
set central_span [expr {1.2 * [llength $central_pins] * $pitch}]
set control_span [expr {1.2 * [llength $control_pins] * $pitch}]

set top [expr {$height - 0.5}]
set_io_pin_constraint -pin_names clk_core -region right:[expr {$top - 0.5}]-$top
set top [expr {$top - 1.0}]
set_io_pin_constraint -pin_names $central_pins -region right:[expr {$top - $central_span}]-$top
set top [expr {$top - $central_span - 1.0}]
set_io_pin_constraint -pin_names $control_pins -region right:[expr {$top - $control_span}]-$top

# The link pins keep above the macro row, which stands flush with the west edge.
set macro_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set macro_top [expr {max($macro_top, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
  }
}
set top [expr {$height - 1.0}]
set bottom [expr {max($macro_top + 1.0, $top - $link_span)}]
set_io_pin_constraint -pin_names $link_pins -region left:$bottom-$top

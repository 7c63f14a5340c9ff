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

# EDGES
# Ports 0 and 1 lie west of the central partition and 2 and 3 east of it, each
# pair split at the middle of its edge so that port 1 (northwest) enters above
# port 0. The tile outputs go north to the stations, and the register bus,
# scan, reset and clock come from the south, where the clock root stands.
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set middle [expr {$height / 2}]

set_io_pin_constraint -pin_names [pins_named $block {xq0_*}] -region left:1-[expr {$middle - 0.5}]
set_io_pin_constraint -pin_names [pins_named $block {xq1_*}] -region left:[expr {$middle + 0.5}]-[expr {$height - 1}]
set_io_pin_constraint -pin_names [pins_named $block {xq2_*}] -region right:1-[expr {$middle - 0.5}]
set_io_pin_constraint -pin_names [pins_named $block {xq3_*}] -region right:[expr {$middle + 0.5}]-[expr {$height - 1}]
set_io_pin_constraint -pin_names [pins_named $block {tx*}] -region top:1-[expr {$width - 1}]
set_io_pin_constraint -pin_names [pins_named $block {cfg_* scan_* rst_core_n clk_core}] -region bottom:1-[expr {$width - 1}]

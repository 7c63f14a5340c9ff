# TILE PINS
# The core clock enters at the southwest corner, where the tile's clock spine drops.
place_pin -pin_name clk_core -layer $::env(IO_PLACER_V) -location {2.0 0} -force_to_die_boundary

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# receive links face their own port partition
set link_edges [dict create 0 [list left $row_low] 1 [list left $row_high] 2 [list right $row_low] 3 [list right $row_high]]
dict for {link spot} $link_edges {
  lassign $spot edge_name low
  set high [expr {$low + $port_height}]
  set_io_pin_constraint -pin_names [port_names "rx${link}_*"] -region "$edge_name:$low-$high"
}

# tile outputs toward the column network
set_io_pin_constraint -pin_names [port_names "tx*"] -region "top:$edge-[expr {$side - $edge}]"

# register port, resets, scan and the register clock
set south {}
foreach pattern {reg_* clk_reg rst_* scan_*} {
  set south [concat $south [port_names $pattern]]
}
set_io_pin_constraint -pin_names $south -region "bottom:$edge-[expr {$side - $edge}]"

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -corner_avoidance 2 \
  -min_distance 2 -min_distance_in_tracks

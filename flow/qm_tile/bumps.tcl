# BUMP SOURCES
# The chip's bumps stand on a square grid for each rail, VDD and VSS offset by half a pitch in
# both directions. Every bump feeds the M9 straps of its own rail inside its footprint, so each
# strap piece under a bump becomes a row of source points, one every two microns.
set pitch $::env(BUMP_PITCH)
set half_size [expr {$::env(BUMP_SIZE) / 2.0}]
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1

proc strap_boxes {net_name layer_name} {
  set boxes {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getName] ne $layer_name} continue
      lappend boxes [box_um $shape]
    }
  }
  return $boxes
}

# A bump whose pad crosses the tile's edge is shared with the next tile, and feeds the straps
# that lie under the part of its pad inside this one.
set sources [dict create VDD {} VSS {}]
set bump_count [dict create VDD 0 VSS 0]
set edge_count [dict create VDD 0 VSS 0]
foreach {net_name start} [list VDD [expr {$pitch / 2.0}] VSS $pitch] {
  set straps [strap_boxes $net_name M9]
  for {set x $start} {$x - $half_size < $die_x1} {set x [expr {$x + $pitch}]} {
    for {set y $start} {$y - $half_size < $die_y1} {set y [expr {$y + $pitch}]} {
      set pad [list [expr {max($die_x0, $x - $half_size)}] [expr {max($die_y0, $y - $half_size)}] \
        [expr {min($die_x1, $x + $half_size)}] [expr {min($die_y1, $y + $half_size)}]]
      set whole [expr {$x + $half_size <= $die_x1 && $y + $half_size <= $die_y1}]
      set fed 0
      foreach box $straps {
        lassign $box x0 y0 x1 y1
        set left [expr {max($x0, [lindex $pad 0])}]
        set right [expr {min($x1, [lindex $pad 2])}]
        set bottom [expr {max($y0, [lindex $pad 1])}]
        set top [expr {min($y1, [lindex $pad 3])}]
        if {$left >= $right || $bottom >= $top} continue
        set strap_x [expr {($left + $right) / 2.0}]
        for {set point $bottom} {$point <= $top} {set point [expr {$point + 2.0}]} {
          dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $strap_x $point]
        }
        set fed 1
      }
      if {$whole && !$fed} {
        error "bump of $net_name at ($x, $y) meets no M9 strap of its rail"
      }
      if {$fed} {
        dict incr bump_count $net_name
        if {!$whole} {
          dict incr edge_count $net_name
        }
      }
    }
  }
}

set toml [open $::env(TOP_DIR)/power_sources.toml w]
puts $toml "\[power\]"
puts $toml {mode = "func"}
puts $toml {workload = "+test=workload"}
dict for {net_name points} $sources {
  puts $toml "sources.$net_name = \[[join $points {, }]\]"
}
close $toml
puts "bumps: [dict get $bump_count VDD] VDD and [dict get $bump_count VSS] VSS ([dict get $edge_count VDD] and [dict get $edge_count VSS] shared at the edge), [llength [dict get $sources VDD]] and [llength [dict get $sources VSS]] source points"

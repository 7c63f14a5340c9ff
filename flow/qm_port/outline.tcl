# CELL AND MACRO AREA
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $::env(PARTITION_UTILIZATION)}]

# MACRO ROW
# two widths and a channel per pair
set row_width [expr {2 * $::env(MACRO_EDGE_MARGIN)}]
foreach inst $macros {
  set row_width [expr {$row_width + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
}
set pairs [expr {[llength $macros] / 2}]
set row_width [expr {$row_width + $pairs * $::env(MACRO_PIN_CHANNEL) + ($pairs - 1) * $::env(MACRO_PAIR_GAP)}]

# The east end keeps a column free of macros for the pins and logic toward the
# central partition, which also lets those pins reach below the macros' tops.
set row_width [expr {$row_width + $::env(MACRO_EAST_COLUMN)}]

# OUTLINE
# Width is set by the macro row, so that the logic band above it is as tall as
# the area needs and the four ports stack into a square tile. A partition
# without macros is square. Width steps by 0.432 um (sites and M5 tracks),
# height by 2.16 um (rows and M4 tracks).
if {[info exists ::env(PARTITION_OUTLINE)]} {
  lassign $::env(PARTITION_OUTLINE) width height
} else {
  set width [expr {[llength $macros] ? $row_width : sqrt($core_area)}]
  set width [expr {ceil($width / 0.432) * 0.432}]
  set height [expr {ceil($core_area / $width / 2.16) * 2.16}]
  if {[info exists ::env(PARTITION_MAX_DIE_AREA)]} {
    set height [expr {min($height, floor($::env(PARTITION_MAX_DIE_AREA) / $width / 2.16) * 2.16)}]
  }
}
set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list 0 0 $width $height]

puts [format "outline: cells %.1f um2, macros %.1f um2, macro row %.1f um, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $row_width $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

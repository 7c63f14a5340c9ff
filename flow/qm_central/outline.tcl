# CELL AREA
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_area [expr {$cell_area / $::env(PARTITION_UTILIZATION)}]

# PIN PLAN
# Port partitions 0 and 1 enter on the west edge and 2 and 3 on the east, on M4.
# The tile outputs leave on the north edge on M3 and M5. Pins stand two tracks
# apart, and each edge keeps 2 um at each corner.
set edge_pins {west 0 east 0 north 0 south 0}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  switch -glob $name {
    xq0_* - xq1_* { dict incr edge_pins west }
    xq2_* - xq3_* { dict incr edge_pins east }
    tx* { dict incr edge_pins north }
    default { dict incr edge_pins south }
  }
}
set side_pitch [expr {2 * 0.048}]
set north_pins_per_um [expr {1.0 / (2 * 0.036) + 1.0 / (2 * 0.048)}]
set pin_height [expr {max([dict get $edge_pins west], [dict get $edge_pins east]) * $side_pitch + 4.0}]
set pin_width [expr {[dict get $edge_pins north] / $north_pins_per_um + 4.0}]

# OUTLINE
# The pins set the least width and height, and the area at 52% sets the rest.
# Make the outline taller than wide by PARTITION_ASPECT, because the crossbar's
# words run mostly east to west on the horizontal layers (M2, M4).
# Width steps by 0.432 um (sites and M5 tracks), height by 2.16 um (rows and M4 tracks).
if {[info exists ::env(PARTITION_OUTLINE)]} {
  lassign $::env(PARTITION_OUTLINE) width height
} else {
  set width [expr {max($pin_width, sqrt($core_area / $::env(PARTITION_ASPECT)))}]
  set width [expr {ceil($width / 0.432) * 0.432}]
  set height [expr {max($pin_height, $core_area / $width)}]
  set height [expr {ceil($height / 2.16) * 2.16}]
}
set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list 0 0 $width $height]

puts [format "outline: cells %.1f um2, pins west %d east %d north %d south %d, least %.1f x %.1f um, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area {*}[dict values $edge_pins] $pin_width $pin_height $width $height [expr {100.0 * $cell_area / ($width * $height)}]]

# PARTITION PLACEMENT
# Ports sit in the quadrants, mirrored so that their crossbar and clock pins face the tile
# centre; the central partition sits at the centre of the middle column.
set tech [ord::get_db_tech]
set column_height [expr {2 * $port_height + $channel}]
set row_low [expr {($side - $column_height) / 2.0}]
set row_high [expr {$row_low + $port_height + $channel}]
set central_x [expr {($side - $central_width) / 2.0}]
set west_x [expr {$central_x - $channel - $port_width}]
set east_x [expr {$central_x + $central_width + $channel}]
set central_y [expr {($side - $central_height) / 2.0}]

set plan [dict create \
  u_port0 [list $west_x $row_low R0] \
  u_port1 [list $west_x $row_high MX] \
  u_port2 [list $east_x $row_low MY] \
  u_port3 [list $east_x $row_high R180] \
  u_central [list $central_x $central_y R0]]

proc track_step {layer_name axis} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set lines [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  return [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
}

# Moves an instance by less than one pitch so that its signal pins on each routing
# direction lie on the top's tracks.
proc snap_to_tracks {inst} {
  set done {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        set axis [expr {[$layer getDirection] eq "HORIZONTAL" ? "y" : "x"}]
        if {$axis in $done} continue
        lassign [track_step [$layer getName] $axis] origin pitch
        set box [$iterm getBBox]
        set centre [expr {$axis eq "y" ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
        set shift [expr {($origin - $centre) % $pitch}]
        if {$shift > $pitch / 2} {
          set shift [expr {$shift - $pitch}]
        }
        lassign [$inst getLocation] x y
        if {$axis eq "y"} {
          $inst setLocation $x [expr {$y + $shift}]
        } else {
          $inst setLocation [expr {$x + $shift}] $y
        }
        lappend done $axis
      }
    }
    if {[llength $done] == 2} break
  }
}

dict for {name spot} $plan {
  lassign $spot x y orientation
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [lsearch -exact [concat $ports [list $central]] $inst] < 0} {
    error "partition instance $name not found"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus PLACED
  snap_to_tracks $inst
  $inst setPlacementStatus LOCKED
  puts "placed $name [$inst getOrient] at [box_um [$inst getBBox]]"
}

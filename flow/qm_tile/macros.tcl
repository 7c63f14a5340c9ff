# PARTITION PLACEMENT
# Ports sit in the quadrants, mirrored so that their crossbar and clock pins face the tile
# centre. The central partition sits at the centre of the middle column.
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

# Moves an instance by the least distance that puts its signal pins on the top's tracks on
# every routing layer that they use. Pins on two layers of one direction (M3 and M5 on the
# central partition) need a shift that suits both pitches.
proc snap_to_tracks {inst} {
  set wanted [dict create x {} y {}]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        set axis [expr {[$layer getDirection] eq "HORIZONTAL" ? "y" : "x"}]
        if {[dict exists [dict get $wanted $axis] [$layer getName]]} continue
        lassign [track_step [$layer getName] $axis] origin pitch
        set box [$iterm getBBox]
        set centre [expr {$axis eq "y" ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
        dict set wanted $axis [$layer getName] [list [expr {($origin - $centre) % $pitch}] $pitch]
      }
    }
  }
  foreach axis {x y} {
    set layers [dict get $wanted $axis]
    if {![dict size $layers]} continue
    lassign [lindex [dict values $layers] 0] first first_pitch
    set best ""
    for {set step -20} {$step <= 20} {incr step} {
      set shift [expr {$first + $step * $first_pitch}]
      set fits 1
      dict for {name need} $layers {
        lassign $need offset pitch
        if {($shift - $offset) % $pitch != 0} {
          set fits 0
        }
      }
      if {$fits && ($best eq "" || abs($shift) < abs($best))} {
        set best $shift
      }
    }
    if {$best eq ""} {
      error "[$inst getName]: no shift puts its pins on the tracks of [dict keys $layers]"
    }
    lassign [$inst getLocation] x y
    if {$axis eq "y"} {
      $inst setLocation $x [expr {$y + $best}]
    } else {
      $inst setLocation [expr {$x + $best}] $y
    }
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

# SPARE CLUSTERS
# Each cluster is one set of gates, flops and tie cells, its inputs on a tie cell of its own and
# its outputs open, so that a later fix can take any of them by a change of metal alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set spare_reach [expr {round($::env(SPARE_REACH) * $dbu)}]
set spare_cells {
  flop_a DFFHQNx1 flop_b DFFHQNx1 nand NAND2x1 nor NOR2x1 inv_a INVx1 inv_b INVx1 buf BUFx2
  aoi AOI22x1 oai OAI22x1 ao AO22x1 xor XOR2x2 tiehi TIEHIx1 tielo TIELOx1 tie TIELOx1
}
dict for {role cell} $spare_cells {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$::env(SPARE_VT)]
  if {$master eq "NULL"} {
    error "spares: no master ${cell}_ASAP7_75t_$::env(SPARE_VT)"
  }
  dict set spare_masters $role $master
}

# KEEP-OUTS
# Macros and partitions with their 2 um halo, and hard placement blockages. The soft ones over
# the port's SRAM channels take buffers and logic too, so spares may stand there.
set keepouts {}
set margin [expr {2 * $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# FREE ROW POINTS
# every eighth row, every 2 um along it
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set step [expr {2 * $dbu}]
set free_points {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {([$box yMin] / $row_height) % 8 != 0} continue
  set y [$box yMin]
  for {set x [expr {[$box xMin] + $step}]} {$x < [$box xMax] - $step} {incr x $step} {
    set blocked 0
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend free_points [list $x $y]
    }
  }
}
if {[llength $free_points] == 0} {
  error "spares: no free row found"
}

proc nearest_point {x y points} {
  set best ""
  set best_distance -1
  foreach point $points {
    lassign $point px py
    set distance [expr {($px - $x) * ($px - $x) + ($py - $y) * ($py - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# TARGETS
# The partitions cover their own rows. The top covers the cells of its own logic, which
# SPARE_TARGETS names by instance pattern.
set targets {}
if {[info exists ::env(SPARE_TARGETS)] && $::env(SPARE_TARGETS) ne ""} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $::env(SPARE_TARGETS) {
      if {[string match $pattern $name]} {
        set box [$inst getBBox]
        lappend targets [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        break
      }
    }
  }
  if {[llength $targets] == 0} {
    error "spares: no instance matches $::env(SPARE_TARGETS)"
  }
} else {
  set targets $free_points
}

# GRID
# One cluster per grid square that holds targets, on the free row point nearest their centroid.
set die [$block getDieArea]
set squares [dict create]
foreach target $targets {
  lassign $target x y
  set key [list [expr {($x - [$die xMin]) / $spare_pitch}] [expr {($y - [$die yMin]) / $spare_pitch}]]
  dict lappend squares $key $target
}
set sites {}
foreach key [lsort [dict keys $squares]] {
  set sum_x 0
  set sum_y 0
  set members [dict get $squares $key]
  foreach target $members {
    lassign $target x y
    incr sum_x $x
    incr sum_y $y
  }
  set site [lindex [nearest_point [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $free_points] 0]
  if {$site ni $sites} {
    lappend sites $site
  }
}
set grid_sites [llength $sites]

# Add a cluster at any target that the grid leaves farther than SPARE_REACH from every cluster.
foreach target $targets {
  lassign $target x y
  if {[lindex [nearest_point $x $y $sites] 1] > $spare_reach * $spare_reach} {
    lappend sites [lindex [nearest_point $x $y $free_points] 0]
  }
}

# CELLS
set tied_roles {flop_a flop_b nand nor inv_a inv_b buf aoi oai ao xor}
set index 0
set spare_area 0
foreach site [lsort -integer -index 0 [lsort -integer -index 1 $sites]] {
  lassign $site x y
  set prefix [format spare_%02d $index]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  set x [expr {$x - 3 * $dbu}]
  dict for {role master} $spare_masters {
    set inst [odb::dbInst_create $block $master ${prefix}_$role]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    incr spare_area [expr {[$master getWidth] * [$master getHeight]}]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set direction [[$iterm getMTerm] getIoType]
      if {$role eq "tie" && $direction eq "OUTPUT"} {
        $iterm connect $tie_net
      } elseif {$role in $tied_roles && $direction eq "INPUT"} {
        $iterm connect $tie_net
      }
    }
    # A flop under dont_touch stops the clock tree builder, so only the gates are held.
    if {![string match flop* $role]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  incr index
}
global_connect

puts [format "spares: %d clusters (%d on the grid), %d cells, %.1f um2" $index $grid_sites \
  [expr {$index * [dict size $spare_masters]}] [expr {double($spare_area) / $dbu / $dbu}]]

source [file join [file dirname [info script]] port_buffers.tcl]

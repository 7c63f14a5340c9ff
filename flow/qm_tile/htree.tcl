# CORE CLOCK TRUNK AND H-TREE
# Place the buffers by hand in top-level rows. Everything is found by query, so that the script
# rebuilds the same tree on any netlist of the tile.
set buffer_cell $::env(CTS_BUF_CELL)
set clock_port [$block findBTerm clk_core]
set clock_net [$clock_port getNet]

proc tree_buffer {name net location {loads {}}} {
  if {[llength $loads]} {
    return [clock_buffer $::buffer_cell $name $location $loads]
  }
  return [clock_buffer $::buffer_cell $name $location [$net getName]]
}

# SINKS
set partition_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} continue
  set inst [$iterm getInst]
  set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
  if {[$inst isBlock]} {
    dict set partition_pins [$inst getName] $pin_name
  } else {
    lappend register_pins $pin_name
  }
}
puts "clk_core: [dict size $partition_pins] partition clock pins, [llength $register_pins] top register pins"

# GEOMETRY
lassign [box_um [$central getBBox]] central_x0 central_y0 central_x1 central_y1
set centre_x [expr {($central_x0 + $central_x1) / 2}]
set centre_y [expr {($central_y0 + $central_y1) / 2}]
set root_y [expr {$central_y0 - $channel}]
lassign [box_um [[lindex $ports 0] getBBox]] west_x0 - west_x1 -
lassign [box_um [[lindex $ports 2] getBBox]] east_x0 - east_x1 -
set west_channel [expr {($west_x1 + $central_x0) / 2}]
set east_channel [expr {($central_x1 + $east_x0) / 2}]

# TRUNK
# From the corner pin along the south margin, then north up the middle column to the root.
lassign [centre [$clock_port getBBox]] pin_x pin_y
set run_y [expr {$edge / 2}]
set length [expr {abs($centre_x - $pin_x) + abs($root_y - $run_y)}]
set stages [expr {int(ceil($length / $::env(TRUNK_BUFFER_SPACING)))}]
set clock_tree_cells {}
set net $clock_net
for {set stage 0} {$stage <= $stages} {incr stage} {
  set along [expr {$stage * $length / $stages}]
  if {$along <= $centre_x - $pin_x} {
    set location [list [expr {$pin_x + max($along, 2.0)}] $run_y]
  } else {
    set location [list $centre_x [expr {$run_y + $along - ($centre_x - $pin_x)}]]
  }
  set name [expr {$stage == $stages ? "clk_htree_root" : "clk_trunk_$stage"}]
  set root_cell [tree_buffer $name $net $location]
  set net [output_net $root_cell]
}
set root_net $net

# TAPS
# Each partition gets a tap beside its clock pin, on the channel side. The top's registers are
# split north and south of the tile centre, and each half gets a tap of its own.
set taps [dict create]
dict for {inst_name pin_name} $partition_pins {
  lassign [centre [[$block findITerm $pin_name] getBBox]] x y
  if {$inst_name eq [$central getName]} {
    set spot [list $x [expr {$central_y0 - 2}]]
    set branch middle
  } elseif {$x < $centre_x} {
    set spot [list [expr {($x + $west_channel) / 2}] $y]
    set branch west
  } else {
    set spot [list [expr {($x + $east_channel) / 2}] $y]
    set branch east
  }
  dict set taps $inst_name [list $branch $spot [list $pin_name]]
}
set north {}
set south {}
foreach pin_name $register_pins {
  lassign [centre [[$block findITerm $pin_name] getBBox]] x y
  if {$y > $centre_y} {
    lappend north $pin_name
  } else {
    lappend south $pin_name
  }
}
if {[llength $north]} {
  dict set taps local_north [list middle [list $centre_x [expr {$central_y1 + 2}]] $north]
}
if {[llength $south]} {
  dict set taps local_south [list middle [list $centre_x [expr {$root_y - 4}]] $south]
}

# BRANCHES
# One buffer per branch at the root's row, beside the channel that leads to its pair of port
# clock pins. The middle branch serves the central partition and the local taps.
set branches [dict create]
dict for {tap spec} $taps {
  lassign $spec branch spot pins
  dict lappend branches $branch $tap
}
dict for {branch members} $branches {
  set loads {}
  foreach tap $members {
    lassign [dict get $taps $tap] - spot pins
    set loads [concat $loads $pins]
  }
  set branch_x [dict get [dict create west $west_channel east $east_channel middle $centre_x] $branch]
  set branch_cell [tree_buffer clk_htree_$branch $root_net [list $branch_x $root_y] $loads]
  foreach tap $members {
    lassign [dict get $taps $tap] - spot pins
    set tap_cell [tree_buffer clk_tap_$tap [output_net $branch_cell] $spot $pins]
    dict set taps $tap [list $branch $spot $pins $tap_cell]
  }
}

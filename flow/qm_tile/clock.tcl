# CLOCK TREE QUERIES AND EDITS
# Later stages find the tree by the names that the clock tree stage gives its buffers
# (clk_trunk_N, clk_htree_root, clk_htree_BRANCH, clk_tap_TAP and clk_delay_*). TAP is a
# partition instance, local_north or local_south.

proc centre {box} {
  lassign [box_um $box] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

proc output_net {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "no output net on $inst_name"
}

proc unused_name {prefix} {
  set block [ord::get_db_block]
  for {set index 0} {[$block findInst ${prefix}_$index] ne "NULL"} {incr index} {}
  return ${prefix}_$index
}

# Rename the buffer and its output net after insert_buffer, which appends a number to both.
# Without load pins the buffer drives every load of the net.
proc clock_buffer {cell name location net_or_loads} {
  set options [list -buffer_cell $cell -location $location -buffer_name $name -net_name ${name}_net]
  if {[llength $net_or_loads] == 1 && [get_nets -quiet $net_or_loads] ne ""} {
    set inst [insert_buffer {*}$options -net [get_nets $net_or_loads]]
  } else {
    set inst [insert_buffer {*}$options -load_pins [get_pins $net_or_loads]]
  }
  set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
  [output_net [$db_inst getName]] rename ${name}_net
  $db_inst rename $name
  lappend ::clock_tree_cells $name
  return $name
}

proc inst_location {inst_name} {
  lassign [[[ord::get_db_block] findInst $inst_name] getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# ARRIVALS
proc clock_arrival {pin_name scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 2 $pin_name}
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text - early late]} {
    error "no core_clk arrival at $pin_name in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean_arrival {pins scene} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin $scene]}]
  }
  return [expr {$total / [llength $pins]}]
}

# register clock pins below a clock net
proc register_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(ICG|BUF|INV|CKINV)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          set sinks [concat $sinks [register_sinks [$out getNet]]]
        }
      }
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

# TAPS
# Tap name to tap cell. A partition tap's point is the partition's clock pin.
proc find_taps {} {
  set taps [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clk_tap_(.+)$} [$inst getName] - tap]} {
      dict set taps $tap [$inst getName]
    }
  }
  if {[dict size $taps] == 0} {
    error "no clock taps found"
  }
  return $taps
}

proc tap_pin {tap tap_cell} {
  if {[string match local_* $tap]} {
    return "$tap_cell/Y"
  }
  foreach iterm [[output_net $tap_cell] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getInst] isBlock]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  error "tap $tap_cell drives no partition clock pin"
}

# net below a local tap and its delay buffers
proc local_root_net {tap_cell} {
  set net [output_net $tap_cell]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![string match clk_delay_local_* [[lindex $loads 0] getName]]} {
      return $net
    }
    set net [output_net [[lindex $loads 0] getName]]
  }
}

# branch inputs below a local root, with their registers
proc local_branches {root_net} {
  set branches {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[regexp {^(ICG|BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      set sinks [register_sinks [output_net [$inst getName]]]
    } else {
      set sinks [list $pin]
    }
    if {[llength $sinks]} {
      lappend branches [list $pin $sinks]
    }
  }
  return $branches
}

# PARTITION INSERTION
# partition arrivals from routed databases
proc partition_insertion {master scene figure} {
  set index [lsearch -exact {mean min max registers} $figure]
  return [lindex [dict get $::partition_insertion $master $scene] $index]
}

# The tile's mean register arrival, taken over the partitions' registers, which are 95% of
# the tile's: each partition's clock pin plus its measured tree, weighted by its registers.
proc target_arrival {scene} {
  set total 0.0
  set registers 0
  dict for {tap tap_cell} [find_taps] {
    if {[string match local_* $tap]} continue
    set pin [tap_pin $tap $tap_cell]
    set master [[[[ord::get_db_block] findInst [lindex [split $pin /] 0]] getMaster] getName]
    set count [partition_insertion $master $scene registers]
    set total [expr {$total + $count * ([clock_arrival $pin $scene] + [partition_insertion $master $scene mean])}]
    incr registers $count
  }
  return [expr {$total / $registers}]
}

# SLVT cells are barred from the top's logic and freed while the local trees are built
proc local_cells_usable {usable} {
  set cells [get_lib_cells [lsort -unique [concat $::env(LOCAL_TREE_BUFFERS) $::env(LOCAL_DELAY_SIZES)]]]
  if {$usable} {
    unset_dont_use $cells
  } else {
    set_dont_use $cells
  }
}

# BALANCE
proc add_lead {name key value} {
  upvar $name lead
  set sum [expr {[dict exists $lead $key] ? [dict get $lead $key] : 0.0}]
  dict set lead $key [expr {$sum + $value}]
}

# Judge both corners at each step, so that a tree balanced at the slow corner does not leave
# hold open at the fast one. Delay buffers go in at the input of the earliest branch or tap.
proc branch_spread {tap_cell} {
  set branches [local_branches [local_root_net $tap_cell]]
  set worst 0.0
  set lead {}
  if {[llength $branches] < 2} {
    return [list 0.0 {}]
  }
  foreach scene {slow fast} {
    set means {}
    foreach branch $branches {
      lassign $branch pin sinks
      lappend means [list [mean_arrival $sinks $scene] $pin]
    }
    set means [lsort -real -index 0 $means]
    set worst [expr {max($worst, [lindex $means end 0] - [lindex $means 0 0])}]
    foreach entry $means {
      add_lead lead [lindex $entry 1] [expr {[lindex $means end 0] - [lindex $entry 0]}]
    }
  }
  set total 0.0
  foreach {pin value} $lead {
    set total [expr {$total + $value}]
  }
  return [list $worst [lindex [lsort -real -decreasing -stride 2 -index 1 $lead] 0] $total]
}

# delay buffer removal
proc drop_clock_buffer {name} {
  set inst [[ord::get_db_block] findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [output_net $name]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  set ::clock_tree_cells [lsearch -all -inline -not -exact $::clock_tree_cells $name]
}

# Each delay buffer takes the size that leaves the least spread. One that helps at no size
# is taken out again and the balancing stops.
proc balance_local_branches {tap tap_cell limit} {
  set location [inst_location $tap_cell]
  lassign [branch_spread $tap_cell] worst early total
  set added 0
  while {$added < 20 && $worst > $limit} {
    set name [clock_buffer $::env(LOCAL_DELAY_CELL) [unused_name clk_delay_branch] $location [list $early]]
    set best {}
    foreach size $::env(LOCAL_DELAY_SIZES) {
      replace_cell [get_cells $name] $size
      estimate_clock_parasitics
      lappend best [concat [branch_spread $tap_cell] $size]
    }

    # Several branches can share the earliest arrival, and a buffer on one of them then leaves
    # the spread as it was. Such a buffer stays when it cuts the branches' total lead without
    # widening the spread.
    lassign [lindex [lsort -real -index 0 $best] 0] spread next lead size
    if {$spread >= $worst - 0.05} {
      lassign [lindex [lsort -real -index 2 $best] 0] spread next lead size
      if {$spread > $worst + 0.05 || $lead > $total - 1.0} {
        drop_clock_buffer $name
        estimate_clock_parasitics
        break
      }
    }
    replace_cell [get_cells $name] $size
    estimate_clock_parasitics
    set worst $spread
    set early $next
    set total $lead
    incr added
  }
  puts [format "branches of %s: within %.1f ps at both corners after %d delay buffers" $tap $worst $added]
}

# local tree arrival against the tile's mean
proc local_tree_miss {tap_cell} {
  set sinks [register_sinks [output_net $tap_cell]]
  set misses {}
  foreach scene {slow fast} {
    lappend misses [expr {[mean_arrival $sinks $scene] - [target_arrival $scene]}]
  }
  return $misses
}

proc worse_miss {misses} {
  return [tcl::mathfunc::max {*}[lmap miss $misses {expr {abs($miss)}}]]
}

# Delay buffers go in after the tap while they bring the worse corner nearer. The local trees'
# fast-to-slow ratio is not quite the partitions', so the two corners may end on either side.
# Every net that feeds a tree keeps to the trunk layers, and a local tap sits beside the H-tree,
# so its delay buffers stand LOCAL_DELAY_OFFSET away from the tap, on the far side from the
# H-tree root, to leave the root's M6 tracks free.
proc balance_local_insertion {tap tap_cell} {
  lassign [inst_location $tap_cell] tap_x tap_y
  set root_y [lindex [inst_location clk_htree_root] 1]
  set side [expr {$tap_y < $root_y ? -1 : 1}]
  set location [list $tap_x [expr {$tap_y + $side * $::env(LOCAL_DELAY_OFFSET)}]]
  set misses [local_tree_miss $tap_cell]
  set added {}
  while {[llength $added] < 40 && [tcl::mathfunc::min {*}$misses] < 0} {
    set root [local_root_net $tap_cell]
    set name [clock_buffer $::env(LOCAL_DELAY_CELL) [unused_name clk_delay_local_$tap] $location [$root getName]]
    estimate_clock_parasitics
    set next [local_tree_miss $tap_cell]
    if {[worse_miss $next] >= [worse_miss $misses]} {
      drop_clock_buffer $name
      estimate_clock_parasitics
      break
    }
    lappend added $name
    set misses $next
  }

  # The last delay buffer takes the drive that lands nearest at both corners.
  set last ""
  foreach iterm [[local_root_net $tap_cell] getITerms] {
    if {[$iterm isOutputSignal] && [string match clk_delay_local_* [[$iterm getInst] getName]]} {
      set last [[$iterm getInst] getName]
    }
  }
  if {$last ne ""} {
    set best {}
    foreach size $::env(LOCAL_DELAY_SIZES) {
      replace_cell [get_cells $last] $size
      estimate_clock_parasitics
      lappend best [list [worse_miss [local_tree_miss $tap_cell]] $size]
    }
    replace_cell [get_cells $last] [lindex [lsort -real -index 0 $best] 0 1]
    estimate_clock_parasitics
  }
  lassign [local_tree_miss $tap_cell] slow_miss fast_miss
  puts [format "local tree %s: %+.1f ps (slow) and %+.1f ps (fast) from the tile's mean arrival after %d delay buffers" \
    $tap $slow_miss $fast_miss [llength $added]]
}

proc tap_arrivals {scene} {
  set arrivals [dict create]
  dict for {tap tap_cell} [find_taps] {
    dict set arrivals $tap [clock_arrival [tap_pin $tap $tap_cell] $scene]
  }
  return $arrivals
}

proc tap_spread {} {
  set lead [dict create]
  set worst 0.0
  foreach scene {slow fast} {
    set arrivals [tap_arrivals $scene]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set worst [expr {max($worst, $latest - [tcl::mathfunc::min {*}[dict values $arrivals]])}]
    dict for {tap at} $arrivals {
      add_lead lead $tap [expr {$latest - $at}]
    }
  }
  return [list $worst [lindex [lsort -real -decreasing -stride 2 -index 1 $lead] 0]]
}

proc balance_taps {limit} {
  lassign [tap_spread] worst early
  set added 0
  while {$added < 8 && $worst > $limit} {
    set tap_cell [dict get [find_taps] $early]
    set name [clock_buffer $::env(CTS_DELAY_CELL) [unused_name clk_delay_tap_$early] [inst_location $tap_cell] \
      [list $tap_cell/A]]
    set best {}
    foreach size $::env(CTS_DELAY_SIZES) {
      replace_cell [get_cells $name] $size
      estimate_clock_parasitics
      lappend best [concat [tap_spread] $size]
    }
    lassign [lindex [lsort -real -index 0 $best] 0] spread next size
    if {$spread >= $worst} {
      drop_clock_buffer $name
      estimate_clock_parasitics
      break
    }
    replace_cell [get_cells $name] $size
    estimate_clock_parasitics
    set worst $spread
    set early $next
    incr added
  }
  puts [format "taps: spread within %.1f ps at both corners after %d delay buffers" $worst $added]
}

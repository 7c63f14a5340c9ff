set block [ord::get_db_block]

# ARRIVALS
# slow-corner rising arrival, mean of early and late
proc rise_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}
proc mean_register_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} continue
    set arrival [rise_arrival $pin]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}
estimate_parasitics -placement

# INSERTION
# Pad a short tree at its root up to CLOCK_INSERTION_PS from the clock pin, so
# that the top's taps meet every partition at one latency. A BUFx4_ASAP7_75t_R
# root buffer adds about 25 ps in the slow corner.
set insertion [mean_register_arrival]
set root_net [[$block findBTerm clk_core] getNet]
set added 0
while {$insertion < $::env(CLOCK_INSERTION_PS) - 15 && $added < 12} {
  set location [[$block findBTerm clk_core] getBBox]
  insert_buffer -net [get_nets [$root_net getName]] -buffer_cell $::env(CLOCK_ROOT_DELAY_CELL) \
    -location [list [ord::dbu_to_microns [$location xMin]] [ord::dbu_to_microns [$location yMin]]] \
    -buffer_name clock_delay -net_name clock_delay
  incr added
  estimate_parasitics -placement
  set insertion [mean_register_arrival]
}
puts [format "clock: mean register arrival %.1f ps after %d root buffers" $insertion $added]

# TREE TAPS
# Tree buffers with net, place and arrival. The root's delay buffers are no
# taps, because a macro hung there loads the whole tree's root.
set taps {}
set frontier [list $root_net]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend frontier [$output getNet]
        if {[string match clock_delay* [$inst getName]]} continue
        set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
        lassign [$inst getLocation] x y
        lappend taps [list [$output getNet] $x $y [rise_arrival $pin]]
      }
    }
  }
}

# SRAM CLOCK PINS
# Give each macro a buffer of its own beside its clock pin to keep its 25 fF off
# the tree, and hang it on the nearest tap that leaves the macro
# SRAM_CLOCK_LEAD_PS ahead of the registers, so that the inputs meet the macros'
# hold without padding. No two macros share a tap.
proc nearest_tap {taps used wanted x y} {
  set best ""
  set best_cost ""
  foreach tap $taps {
    lassign $tap net tap_x tap_y arrival
    if {$arrival eq "" || [$net getName] in $used} continue
    set late [expr {abs($arrival - $wanted)}]
    set cost [expr {($late > 10 ? 1e9 * $late : 0) + abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  return $best
}
set goal [expr {$insertion - $::env(SRAM_CLOCK_LEAD_PS)}]
set used {}
set buffers {}
foreach entry $::sram_clock_pins {
  lassign $entry inst old_net
  set pin_box [[$inst findITerm clk] getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]

  # The buffer and its wire take about 40 ps in the slow corner.
  lassign [nearest_tap $taps $used [expr {$goal - 40}] $pin_x $pin_y] net x y arrival
  lappend used [$net getName]
  [$inst findITerm clk] connect $net
  set buffer [insert_buffer -load_pins [get_pins [$inst getName]/clk] -buffer_cell BUFx4_ASAP7_75t_SL \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name sram_clock -net_name sram_clock]
  dict set buffers [$inst getName] [list [get_full_name $buffer] $arrival $pin_x $pin_y]
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
}
estimate_parasitics -placement

# Move the buffer of a macro that misses its goal by more than 10 ps to a tap
# that much earlier or later, and repeat, because the wire to the new tap changes
# the delay again. A macro still early takes delay buffers ahead of its buffer.
for {set round 0} {$round < 6} {incr round} {
  set moved 0
  foreach entry $::sram_clock_pins {
    set name [[lindex $entry 0] getName]
    lassign [dict get $buffers $name] buffer tap_arrival pin_x pin_y
    set miss [expr {[rise_arrival [get_pins $name/clk]] - $goal}]
    if {abs($miss) <= 10} continue
    set input [[$block findInst $buffer] findITerm A]
    set old_tap [[$input getNet] getName]
    set others [lsearch -all -inline -not -exact $used $old_tap]
    set tap [nearest_tap $taps $others [expr {$tap_arrival - $miss}] $pin_x $pin_y]
    if {$tap eq "" || [[lindex $tap 0] getName] eq $old_tap} continue
    set used [concat $others [list [[lindex $tap 0] getName]]]
    $input disconnect
    $input connect [lindex $tap 0]
    dict set buffers $name [list $buffer [lindex $tap 3] $pin_x $pin_y]
    incr moved
  }
  estimate_parasitics -placement
  if {!$moved} break
}
foreach entry $::sram_clock_pins {
  set name [[lindex $entry 0] getName]
  lassign [dict get $buffers $name] buffer tap_arrival pin_x pin_y
  for {set pad 0} {$pad < 8} {incr pad} {
    set miss [expr {[rise_arrival [get_pins $name/clk]] - $goal}]
    if {$miss >= -10} break
    insert_buffer -load_pins [get_pins $buffer/A] -buffer_cell BUFx2_ASAP7_75t_SL \
      -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
      -buffer_name sram_clock_delay -net_name sram_clock_delay
    estimate_parasitics -placement
  }
}
foreach entry $::sram_clock_pins {
  set name [[lindex $entry 0] getName]
  puts [format "clock: %s at %.1f ps, registers at %.1f ps" $name [rise_arrival [get_pins $name/clk]] $insertion]
}

# TIMING REPAIR
# Read the constraints again now that the tree stands, because the port budgets
# count from its mean arrival.
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_clock_latency -clock core_clk
report_worst_slack -max
report_worst_slack -min

# THRESHOLD MIX AND HOLD CELLS
# caps of 25% SLVT cells and 10% hold buffer area
set counts {L 0 R 0 SL 0}
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  }
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
puts [format "cells: %d, LVT %d, RVT %d, SLVT %d (%.1f%%), hold buffers %.1f of %.1f um2 (%.1f%%)" \
  $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}] \
  $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]

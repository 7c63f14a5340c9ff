# H-TREE REBUILD
# Buffers that later stages add (tap delay buffers) are left out of the comparison.
source flow/qm_tile/load.tcl
source flow/qm_tile/clock.tcl
source $::env(PARTITION_INSERTION_FILE)
set central [lindex [insts_of_master qm_central] 0]
set ports [insts_of_master qm_port]
set channel $::env(CHANNEL_WIDTH)
set edge $::env(TILE_EDGE_SPACE)
source flow/qm_tile/htree.tcl

# HANDED-OFF TREE
set handoff {}
set handle [open $::env(HTREE_VIEW)]
while {[gets $handle line] >= 0} {
  if {[regexp {^(clk_(?:trunk|htree|tap)_\S+)\s+(\S+)\s+([-0-9.]+)\s+([-0-9.]+)$} $line - name cell x y]} {
    dict set handoff $name [list $cell $x $y]
  }
}
close $handle
if {[dict size $handoff] == 0} {
  error "H-tree rebuild: no buffers in $::env(HTREE_VIEW)"
}

# COMPARE
# A buffer fails when it is missing, of another cell or more than REBUILD_TOLERANCE um away.
set report [open $::env(REBUILD_REPORT) w]
set failures 0
set tolerance $::env(REBUILD_TOLERANCE)
puts $report [format "%-24s %-22s %10s %10s %10s" buffer cell "x um" "y um" "moved um"]
foreach name $clock_tree_cells {
  lassign [inst_location $name] x y
  set cell [[[$block findInst $name] getMaster] getName]
  if {![dict exists $handoff $name]} {
    puts $report "FAIL: $name is not in the handed-off tree"
    incr failures
    continue
  }
  lassign [dict get $handoff $name] handoff_cell handoff_x handoff_y
  set moved [expr {hypot($x - $handoff_x, $y - $handoff_y)}]
  puts $report [format "%-24s %-22s %10.2f %10.2f %10.2f" $name $cell $x $y $moved]
  if {$cell ne $handoff_cell || $moved > $tolerance} {
    puts $report "FAIL: $name is $cell at ($x, $y), handed off as $handoff_cell at ($handoff_x, $handoff_y)"
    incr failures
  }
  dict unset handoff $name
}
dict for {name spec} $handoff {
  puts $report "FAIL: $name of the handed-off tree was not rebuilt"
  incr failures
}
puts $report "[llength $clock_tree_cells] buffers rebuilt, $failures failures"
close $report
puts [exec cat $::env(REBUILD_REPORT)]
if {$failures} {
  error "H-tree rebuild: $failures failures"
}

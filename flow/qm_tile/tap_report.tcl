# TAP REPORT
# Partition flops are taken at their clock pin plus the insertion measured on the partition's
# own routed database.
proc write_tap_report {file_name parasitics} {
  set report [open $file_name w]
  puts $report "parasitics: $parasitics"
  set failures 0
  set taps [find_taps]
  foreach scene {slow fast} {
    puts $report ""
    puts $report "corner $scene"
    puts $report [format "  %-24s %10s" "point" "arrival ps"]
    set trunk [clock_arrival clk_htree_root/A $scene]
    puts $report [format "  %-24s %10.1f" "trunk end (root input)" $trunk]
    set arrivals {}
    set sinks {}
    dict for {tap tap_cell} $taps {
      set pin [tap_pin $tap $tap_cell]
      set at [clock_arrival $pin $scene]
      dict set arrivals $tap $at
      if {[string match local_* $tap]} {
        puts $report [format "  %-24s %10.1f" "tap $tap" $at]
        continue
      }
      set master [[[[ord::get_db_block] findInst [lindex [split $pin /] 0]] getMaster] getName]
      lassign [lmap figure {mean min max} {partition_insertion $master $scene $figure}] mean least most
      puts $report [format "  %-24s %10.1f  (partition tree %.1f, registers %.1f to %.1f)" \
        "tap $tap" $at $mean [expr {$at + $least}] [expr {$at + $most}]]
      lappend sinks [expr {$at + $least}] [expr {$at + $most}]
    }
    dict for {tap tap_cell} $taps {
      if {![string match local_* $tap]} continue
      set local [lmap pin [register_sinks [output_net $tap_cell]] {clock_arrival $pin $scene}]
      set mean [expr {[tcl::mathop::+ {*}$local] / [llength $local]}]
      set sinks [concat $sinks $local]
      puts $report [format "  %-24s %10.1f  (min %.1f max %.1f, tree %.1f from its tap, %d registers)" \
        "registers $tap" $mean [tcl::mathfunc::min {*}$local] [tcl::mathfunc::max {*}$local] \
        [expr {$mean - [dict get $arrivals $tap]}] [llength $local]]
    }
    set spread [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
    set latest [tcl::mathfunc::max {*}$sinks]
    set skew [expr {$latest - [tcl::mathfunc::min {*}$sinks]}]
    set tree_end [tcl::mathfunc::max {*}[dict values $arrivals]]
    puts $report [format "  trunk %.1f ps, H-tree %.1f ps, insertion %.1f ps, skew across both levels %.1f ps, tap spread %.1f ps" \
      $trunk [expr {$tree_end - $trunk}] $latest $skew $spread]

    # slow-corner insertion, skew and spread at both
    set budgets [list spread $spread $::env(TAP_SPREAD_LIMIT) skew $skew 100]
    if {$scene eq "slow"} {
      lappend budgets insertion $latest 595
    }
    foreach {figure value limit} $budgets {
      set verdict [expr {$value <= $limit ? "met" : "MISSED"}]
      if {$verdict eq "MISSED"} {
        incr failures
      }
      puts $report [format "  %-10s %8.1f ps, budget %d ps: %s" $figure $value $limit $verdict]
    }
  }
  close $report
  puts [exec cat $file_name]
  return $failures
}

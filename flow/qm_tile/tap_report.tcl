# TAP REPORT
# Arrival of the core clock at the root, at every tap and at the top's registers, per corner,
# against the insertion budget. Partition flops are taken at their tap plus the partition
# tree's insertion.
proc clock_arrival {pin_name scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 2 $pin_name}
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text - early late]} {
    error "no core_clk arrival at $pin_name in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

# Register clock pins below a clock net, through clock gates and tree buffers.
proc register_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [string match BUF* $master] || [string match INV* $master]} {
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

proc local_sinks {tap} {
  set tap_cell [lindex [dict get $::taps $tap] 3]
  set inst [[ord::get_db_block] findInst $tap_cell]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [register_sinks [$iterm getNet]]
    }
  }
}

proc tap_pin {tap} {
  lassign [dict get $::taps $tap] branch spot pins tap_cell
  if {[string match local_* $tap]} {
    return "$tap_cell/Y"
  }
  return [lindex $pins 0]
}

proc write_tap_report {file_name} {
  set report [open $file_name w]
  set failures 0
  foreach scene {slow fast} {
    set insertion [expr {$scene eq "slow" ? $::env(PARTITION_INSERTION) : $::env(PARTITION_INSERTION_FAST)}]
    puts $report "corner $scene, partition tree insertion $insertion ps"
    puts $report [format "  %-24s %10s" "point" "arrival ps"]
    set root [clock_arrival $::root_cell/A $scene]
    puts $report [format "  %-24s %10.1f" "trunk end (root input)" $root]
    set arrivals {}
    foreach tap [lsort [dict keys $::taps]] {
      set at [clock_arrival [tap_pin $tap] $scene]
      dict set arrivals $tap $at
      puts $report [format "  %-24s %10.1f" "tap $tap" $at]
    }
    set spread [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
    set sinks {}
    dict for {tap at} $arrivals {
      if {![string match local_* $tap]} {
        lappend sinks [expr {$at + $insertion}]
      }
    }
    foreach tap [dict keys $::taps] {
      if {![string match local_* $tap]} continue
      set tap_at [dict get $arrivals $tap]
      set local {}
      foreach pin [local_sinks $tap] {
        lappend local [clock_arrival $pin $scene]
      }
      set mean [expr {[tcl::mathop::+ {*}$local] / [llength $local]}]
      set sinks [concat $sinks $local]
      puts $report [format "  %-24s %10.1f  (min %.1f max %.1f, tree %.1f from its tap, %d registers)" \
        "registers $tap" $mean [tcl::mathfunc::min {*}$local] [tcl::mathfunc::max {*}$local] [expr {$mean - $tap_at}] [llength $local]]
    }
    set latest [tcl::mathfunc::max {*}$sinks]
    set skew [expr {$latest - [tcl::mathfunc::min {*}$sinks]}]
    set tree_end [tcl::mathfunc::max {*}[dict values $arrivals]]
    puts $report [format "  trunk %.1f ps, H-tree %.1f ps, insertion %.1f ps, skew across both levels %.1f ps, tap spread %.1f ps" \
      $root [expr {$tree_end - $root}] $latest $skew $spread]
    if {$scene eq "slow"} {
      foreach {figure value limit} [list spread $spread $::env(TAP_SPREAD_LIMIT) insertion $latest 595 skew $skew 100] {
        set verdict [expr {$value <= $limit ? "met" : "MISSED"}]
        if {$verdict eq "MISSED"} {
          incr failures
        }
        puts $report [format "  %-10s %8.1f ps, budget %d ps: %s" $figure $value $limit $verdict]
      }
    }
  }
  close $report
  return $failures
}

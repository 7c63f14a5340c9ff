# TOP SCAN CHAINS
# SCAN_CHAIN_CLOCKS pairs a chain index with the clock port whose flops it takes (10:clk_core
# 11:clk_reg). SDFH drives QN only, so each link inverts.
set block [ord::get_db_block]
set band [ord::microns_to_dbu 10]

# clock port behind a clock pin
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# clock gate nearest a clock pin, or "" for an ungated pin
proc clock_gate {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# dangling net removal
proc sweep_dead_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      sweep_dead_net $input
    }
  }
  odb::dbNet_destroy $net
}

# The flops behind each clock gate form one run of the chain, so that a link crosses between
# two branches of the tree only where one run ends. Stitched across branches by place alone,
# the stations' links needed 542 hold buffers (trial build of release 1.3).
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_source [$inst findITerm CLK]]
  set gate [clock_gate [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  dict lappend domains $clock [list $gate $row $along [$inst getName] $inst]
}

set stitched 0
foreach pair $::env(SCAN_CHAIN_CLOCKS) {
  lassign [split $pair :] chain clock
  if {![dict exists $domains $clock]} {
    error "scan: no scan flop is clocked from $clock for chain $chain"
  }
  set members {}
  set order [lsort -index 3 [dict get $domains $clock]]
  set order [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $order]]]
  foreach entry $order {
    lappend members [lindex $entry 4]
  }
  dict unset domains $clock

  # A chain must not end on the first stage of a synchronizer, so the last flop that is
  # not one moves to the end.
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *first_stage* [[lindex $members $index] getName]]} break
  }
  if {$index < 0} {
    error "scan: chain $chain holds only synchronizer first stages"
  }
  set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]

  # STITCH
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan: ports of chain $chain not found"
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $previous
  }
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The RTL ties scan_out low. The tie and its buffer go, and the port moves to the last QN.
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  sweep_dead_net $tied
  incr stitched [llength $members]
  puts "scan: chain $chain ($clock) has [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}

if {[dict size $domains]} {
  error "scan: flops of [join [dict keys $domains] {, }] belong to no chain"
}

# SCAN FLOPS
# Rebuild each flop as the SDFH of the same drive and threshold on the same
# nets, since SDFH has the pins of DFFHQN and adds SI and SE. SE goes to
# scan_en now, and SI is stitched once the flops have places.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach inst $flops {
  regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
}

# CLOCK GATES
# Synthesis ties the test enable of the clock gates that it adds low. Each goes
# on scan_en, so that shift clocks every register behind a gate.
# The floorplan has by then given each of those pins a tie cell of its own, which
# drives nothing once the pin has moved, so such tie cells go.
set gates 0
set old_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set old_net [$test_enable getNet]
  if {$old_net ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    if {$old_net ne "NULL"} {
      lappend old_nets $old_net
    }
    incr gates
  }
}
set ties 0
foreach net [lsort -unique $old_nets] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } else {
      lappend drivers [$iterm getInst]
    }
  }
  set all_ties [expr {[llength $drivers] > 0}]
  foreach driver $drivers {
    if {![string match TIE* [[$driver getMaster] getName]]} {
      set all_ties 0
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0 && $all_ties} {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
      incr ties
    }
    odb::dbNet_destroy $net
  }
}
puts "scan: $gates clock gates' test enables put on scan_en, $ties tie cells left without loads removed"

set other_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    incr other_flops
  }
}
puts "scan: [llength $flops] flops replaced by SDFH, $other_flops without a scan twin"
if {$other_flops} {
  error "scan: flops without a scan twin are left"
}

# SCAN ORDER
# Group the flops by the net on their clock pin before the snake, because a
# link between two clock gates' subtrees met up to 26 ps of skew and needed a
# hold buffer on about a quarter of the central partition's links. SDFH drives
# QN only, so each link inverts the shifted value.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set band [ord::microns_to_dbu 10]

set keyed {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  set clock [[$inst findITerm CLK] getNet]
  set group [expr {$clock eq "NULL" ? "" : [$clock getName]}]
  lappend keyed [list $group $row $along [$inst getName] $inst]
}
set flops {}
foreach entry [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 [lsort -index 3 $keyed]]]] {
  lappend flops [lindex $entry 4]
}
set count [llength $flops]
if {$count < $chains} {
  error "scan: $count scan flops for $chains chains"
}

# STITCH
# A chain must not end on the first stage of a synchronizer, so such a flop
# trades places with the one before it.
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set members [lrange $flops $first $last]
  if {[string match *first_stage* [[lindex $members end] getName]]} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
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

  # The RTL ties scan_out low. Its tie cell goes and the port moves to the last QN.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbNet_destroy $tied
  }
  puts "scan: chain $chain has [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}

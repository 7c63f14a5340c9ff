# MACROS BY MASTER
set block [ord::get_db_block]
set flit_macros {}
set link_macros {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend flit_macros $inst }
    fakeram7_256x32 { lappend link_macros $inst }
  }
}
if {[llength $flit_macros] != 4 || [llength $link_macros] != 2} {
  error "macros: expected 4 fakeram_256x128 and 2 fakeram7_256x32, found [llength $flit_macros] and [llength $link_macros]"
}

# PAIRS
# Both banks store the same half of a flit from the same write data, so the
# two macros that share most write-data nets face each other across one
# channel. Each write bit then has both its pins on one track of that channel.
proc write_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[string match {wd_in*} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  return $nets
}
proc shared_nets {first second} {
  set shared 0
  set second_nets [write_nets $second]
  foreach net [write_nets $first] {
    if {$net in $second_nets} {
      incr shared
    }
  }
  return $shared
}
set first [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flit_macros] 0]
set partner ""
set most -1
foreach inst $flit_macros {
  if {$inst eq $first} continue
  set shared [shared_nets $first $inst]
  if {$shared > $most} {
    set partner $inst
    set most $shared
  }
}
set rest [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $flit_macros $first] $partner]
puts "macros: [$first getName] faces [$partner getName], $most write-data nets shared"

# ROW ALONG THE SOUTH EDGE
# The fakeram pins lie on the west edge in R0, address and clock at the north
# end. Each pair is MY then R0, so both pin edges face one channel, and the
# address ends point north to the logic band. The short link pair stands in
# the middle, so that wires between the two flit channels can pass above it.
set pairs [list [list $first $partner] $link_macros $rest]
set x $::env(MACRO_EDGE_MARGIN)
foreach pair $pairs {
  lassign $pair west east
  set width [ord::dbu_to_microns [[$west getMaster] getWidth]]
  place_macro -macro_name [$west getName] -location [list $x 0] -orientation MY
  set x [expr {$x + $width + $::env(MACRO_PIN_CHANNEL)}]
  place_macro -macro_name [$east getName] -location [list $x 0] -orientation R0
  set x [expr {$x + $width + $::env(MACRO_PAIR_GAP)}]
}

foreach inst [concat $flit_macros $link_macros] {
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "macro %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

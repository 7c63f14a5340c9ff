# H-TREE VIEW
# Fail when the pin is not in the southwest corner, or when a trunk or H-tree net runs more than
# pin access below M6.
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set view [open $::env(HTREE_VIEW) w]
set failures 0

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# CORNER PIN
set die [$block getDieArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]
set clock_port [$block findBTerm clk_core]
set pin_box [$clock_port getBBox]
set pin_x [expr {([microns [$pin_box xMin]] + [microns [$pin_box xMax]]) / 2}]
set pin_y [expr {([microns [$pin_box yMin]] + [microns [$pin_box yMax]]) / 2}]
set margin $::env(TILE_EDGE_SPACE)
puts $view [format "tile %.2f x %.2f um, clk_core pin at (%.2f, %.2f) um" $width $height $pin_x $pin_y]
if {$pin_x > $width / 2 || $pin_y > $height / 2 || ($pin_x > $margin && $pin_y > $margin)} {
  puts $view "FAIL: clk_core does not enter in the southwest corner"
  incr failures
}

# TREE
# Every net from the pin down to the taps must drive tree buffers only.
set nets [list [$clock_port getNet]]
set buffers {}
for {set index 0} {$index < [llength $nets]} {incr index} {
  set net [lindex $nets $index]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![regexp {^clk_(trunk|htree|tap|delay_tap)_} $name]} {
      puts $view "FAIL: [$net getName] drives $name, which is no trunk or H-tree buffer"
      incr failures
      continue
    }
    lappend buffers $inst
    if {[string match clk_tap_* $name]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}

puts $view ""
puts $view [format "%-28s %-22s %10s %10s" buffer cell "x um" "y um"]
foreach inst $buffers {
  lassign [$inst getLocation] x y
  puts $view [format "%-28s %-22s %10.2f %10.2f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}

# ROUTES
# Pin access drops to the cells' own layers at each end of a net. More than 2 um of wire below
# M6 for each pin means the router left the trunk layers.
set names [lmap net $nets {$net getName}]
set lengths_file $::env(HTREE_WIRES)
report_wire_length -net $names -detailed_route -verbose -file $lengths_file
set handle [open $lengths_file]
set header [split [string trim [gets $handle]]]
set rows {}
while {[gets $handle line] >= 0} {
  set fields [split [string trim $line]]
  if {[llength $fields] >= [llength $header]} {
    dict set rows [lindex $fields 1] [lrange $fields 0 end]
  }
}
close $handle

puts $view ""
puts $view [format "%-32s %5s %9s %9s %9s %9s" net pins "total um" "M6 um" "M7 um" "other um"]
foreach net $nets {
  set name [$net getName]
  if {![dict exists $rows $name]} {
    puts $view "FAIL: $name has no detailed route"
    incr failures
    continue
  }
  set row [dict get $rows $name]
  set figures [dict create]
  foreach key $header value $row {
    dict set figures $key $value
  }
  set total [dict get $figures total_wl]
  set upper [expr {[dict get $figures M6_wl] + [dict get $figures M7_wl]}]
  set other [expr {$total - $upper}]
  set pins [dict get $figures #pins]
  puts $view [format "%-32s %5d %9.2f %9.2f %9.2f %9.2f" $name $pins $total [dict get $figures M6_wl] \
    [dict get $figures M7_wl] $other]
  if {$other > 2.0 * $pins} {
    puts $view "FAIL: $name runs [format %.2f $other] um below M6"
    incr failures
  }
}
puts $view ""
puts $view "[llength $buffers] buffers, [llength $nets] nets, $failures failures"
close $view
puts [exec cat $::env(HTREE_VIEW)]
if {$failures} {
  error "H-tree view: $failures failures"
}

# METAL REVISION
# Synthesis gives each bit of the IDENTITY revision byte a tie cell of its own in
# u_config_bus.u_metal_revision, numbered freely, so each is named here after the bit of
# held_rdata that it reaches.
set block [ord::get_db_block]
set opposite_tie {TIELO TIEHI TIEHI TIELO}

# held_rdata bits behind a tie
proc revision_bits {tie} {
  set frontier {}
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  set seen [dict create]
  set bits {}
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} {
        if {[regexp {^u_config_bus\.held_rdata\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]} {
          lappend bits $bit
        } else {
          lappend bits [$inst getName]
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $bits]
}

# NAMES
set ties [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^TIE(LO|HI)x1_ASAP7_75t_R$} [[$inst getMaster] getName]]} continue
  if {![string match u_config_bus.u_metal_revision.* [$inst getName]]} continue
  set bits [revision_bits $inst]
  if {[llength $bits] != 1 || ![string is integer [lindex $bits 0]]} {
    error "metal revision: [$inst getName] reaches $bits, not one bit of held_rdata"
  }
  set bit [lindex $bits 0]
  if {[dict exists $ties $bit]} {
    error "metal revision: two tie cells reach held_rdata\[$bit\]"
  }
  dict set ties $bit $inst
}
if {[lsort -integer [dict keys $ties]] ne {0 1 2 3 4 5 6 7}} {
  error "metal revision: tie cells for bits [lsort -integer [dict keys $ties]], 0 to 7 expected"
}

# OPPOSITE TIES
# The opposite tie stays unconnected until a metal change moves the bit onto it.
set revision 0
dict for {bit tie} $ties {
  # A net may not share its name with a cell in the sign-off's netlist reader.
  $tie rename metal_revision_$bit
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getNet] rename metal_revision_${bit}_net
    }
  }
  regexp {^(TIELO|TIEHI)(.*)$} [[$tie getMaster] getName] -> kind rest
  if {$kind eq "TIEHI"} {
    set revision [expr {$revision | (1 << $bit)}]
  }
  set master [[ord::get_db] findMaster [string map $opposite_tie $kind]$rest]
  odb::dbInst_create $block $master metal_revision_${bit}_opposite
}

# PLACES
# Each pair goes to the nearest free span of its width in a row, next to where global
# placement put the tie. Both are FIRM, so every later legalization works around them.
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    set box [$inst getBBox]
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc span_is_free {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box box_x0 box_y0 box_x1 box_y1
    if {$box_x0 < $x1 && $box_x1 > $x0 && $box_y0 < $y1 && $box_y1 > $y0} {
      return 0
    }
  }
  return 1
}

set taken {}
dict for {bit tie} $ties {
  set opposite [$block findInst metal_revision_${bit}_opposite]
  set width [expr {[[$tie getMaster] getWidth] + [[$opposite getMaster] getWidth]}]
  set height [[$tie getMaster] getHeight]
  lassign [$tie getLocation] tie_x tie_y

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {abs([$box yMin] - $tie_y)}] $row]
  }
  set spot {}
  foreach entry [lsort -integer -index 0 $rows] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set pitch [$row getSpacing]
    set y [$box yMin]
    set near {}
    foreach other [concat $fixed $taken] {
      if {[lindex $other 1] < $y + $height && [lindex $other 3] > $y} {
        lappend near $other
      }
    }
    set start [expr {[$box xMin] + max(0, ($tie_x - [$box xMin]) / $pitch) * $pitch}]
    for {set step 0} {$step < 400} {incr step} {
      foreach x [list [expr {$start + $step * $pitch}] [expr {$start - $step * $pitch}]] {
        if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
        if {[span_is_free $x $y [expr {$x + $width}] [expr {$y + $height}] $near]} {
          set spot [list $x $y [$row getOrient]]
          break
        }
      }
      if {[llength $spot]} break
    }
    if {[llength $spot]} break
  }
  if {![llength $spot]} {
    error "metal revision: no free span for bit $bit"
  }

  lassign $spot x y orient
  foreach inst [list $tie $opposite] {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  lappend taken [list [lindex $spot 0] $y $x [expr {$y + $height}]]
  puts [format "metal revision: bit %d %s and %s at (%.3f, %.3f) um" $bit [[$tie getMaster] getName] \
    [[$opposite getMaster] getName] [ord::dbu_to_microns [lindex $spot 0]] [ord::dbu_to_microns $y]]
}

# KEEP
set revision_cells {}
set revision_nets {}
dict for {bit tie} $ties {
  lappend revision_cells metal_revision_$bit metal_revision_${bit}_opposite
  lappend revision_nets metal_revision_${bit}_net
}
set_dont_touch [get_cells $revision_cells]
set_dont_touch [get_nets $revision_nets]
puts [format "metal revision: 0x%02x, 16 tie cells under dont_touch" $revision]

# LAYOUT PICTURE
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
if {[info exists ::env(PICTURE_MACRO_LEFS)]} {
  foreach lef $::env(PICTURE_MACRO_LEFS) {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)

set db [ord::get_db]
set block [ord::get_db_block]

# PARTITION MACROS
# The partitions are abstracts at the top and show no macros. Each macro of a
# partition's own DEF is added to the picture's database at its place in every
# instance of that partition, mirrored with it. Nothing is written back.
array set mirrors {R0 {0 0} MX {1 0} MY {0 1} R180 {1 1}}
array set mirrored {{0 0} R0 {1 0} MX {0 1} MY {1 1} R180}
array set def_orients {N R0 FS MX FN MY S R180}

proc read_macros {def_file} {
  global db def_orients
  set file [open $def_file]
  set design {}
  set macros {}
  while {[gets $file line] >= 0} {
    regexp {^\s*DESIGN\s+(\S+)\s*;} $line -> design
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)\s+\+.*(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line \
           -> name master x y orient]} {
      set cell [$db findMaster $master]
      if {$cell ne "NULL" && [$cell getType] eq "BLOCK"} {
        lappend macros [list [string map {\\ {}} $name] $cell $x $y $def_orients($orient)]
      }
    }
  }
  close $file
  if {$design eq {} || $macros eq {}} {
    error "$def_file: no design name or no placed macro"
  }
  return [list $design $macros]
}

if {[info exists ::env(PICTURE_PARTITION_DEFS)]} {
  foreach def_file $::env(PICTURE_PARTITION_DEFS) {
    lassign [read_macros $def_file] design macros
    set copies 0
    foreach inst [$block getInsts] {
      set partition [$inst getMaster]
      if {[$partition getName] ne $design} {
        continue
      }
      set origin [$inst getBBox]
      lassign $mirrors([$inst getOrient]) flip_y flip_x
      foreach macro $macros {
        lassign $macro name cell x y orient
        if {$flip_x} {
          set x [expr {[$partition getWidth] - $x - [$cell getWidth]}]
        }
        if {$flip_y} {
          set y [expr {[$partition getHeight] - $y - [$cell getHeight]}]
        }
        lassign $mirrors($orient) macro_flip_y macro_flip_x
        set copy [odb::dbInst_create $block $cell "[$inst getName]/$name"]
        $copy setOrient $mirrored([list [expr {$flip_y ^ $macro_flip_y}] [expr {$flip_x ^ $macro_flip_x}]])
        $copy setLocation [expr {[$origin xMin] + $x}] [expr {[$origin yMin] + $y}]
        $copy setPlacementStatus FIRM
        incr copies
      }
    }
    puts "$def_file: [llength $macros] macros of $design, $copies drawn"
  }
}

# DRAWING
# The supply mesh, the abstracts' full-area obstructions and the fill cells
# would cover the floorplan, so they are left out. Cells are drawn only at a
# quarter micron a pixel or finer, and signal routing would hide the stations.
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock Misc/Instances/Blockages
                 Instances/Physical/Fill\ cell Instances/Physical/Welltap Instances/Physical/Endcap
                 Instances/Physical/Other} {
  lappend options -display_option [list $control false]
}
save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)

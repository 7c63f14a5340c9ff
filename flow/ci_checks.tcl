set database $::env(CHECK_ODB)
set out_dir $::env(CHECK_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# LIBRARIES AND LAYOUT
foreach vt {L R SL} {
  foreach library [glob $lib_dir/asap7sc7p5t_*_${vt}VT_SS_nldm_2\[12\]*.lib*] {
    read_liberty $library
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib
read_db $database
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# Wrap each object query to stop on an empty result unless it was asked to be
# quiet, because every query of the constraints must match something.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ${query}_unchecked
  proc $query {args} [string map [list QUERY $query] {
    set found [QUERY_unchecked {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      error "QUERY $args matches nothing"
    }
    return $found
  }]
}
if {[catch {read_sdc $::env(PARTITION_SDC)} message]} {
  lappend failures "constraints: $message"
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename ${query}_unchecked $query
}

# ENDPOINTS
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
with_output_to_variable report {check_setup -verbose}

# The spare flops' clock pins are tied, so they are unclocked by design. Their lines go, and so
# does a warning that lists nothing else.
set text ""
set block_text ""
set kept 0
foreach line [concat [split $report \n] {{}}] {
  if {[regexp {^\S} $line] || $line eq ""} {
    if {$block_text ne "" && $kept} {
      append text $block_text
    }
    set block_text ""
    set kept [expr {$line ne "" && ![regexp {unclocked register/latch pins} $line]}]
  } elseif {[regexp {^\s+spare_\d+_} $line]} {
    continue
  } else {
    set kept 1
  }
  if {$line ne ""} {
    append block_text $line \n
  }
}
if {[string trim $text] ne ""} {
  puts $text
  lappend failures "check_setup reports unconstrained or unclocked objects"
}

# PLACEMENT AND MACROS
# Legalize before the placement and supply checks, because global placement
# leaves cells off their rows. Nothing is written back.
detailed_placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro [$inst getName] lies outside the die"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# SUPPLIES
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply $net: $message"
  }
}

# NETLIST FOR THE EQUIVALENCE CHECK
write_verilog -remove_cells {TAPCELL*} $out_dir/placed.v
write_def $out_dir/placed.def

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS constraints, endpoints, macros and supplies"

# gatesyn tools/synth.tcl TOP OUT_DIR SDC RTL_FILES..
lassign $argv top out_dir sdc
set rtl_files [lrange $argv 3 end]
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The slow corner gives the units and the timing. The first library sets the
# time unit (ps), so the SRAM views, which are in ns, come last.
foreach vt {L R SL} {
  foreach group {AO OA SIMPLE INVBUF} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef

# CELL CHOICE
# DFFHQx4 and the other flops without a scan twin are barred, so that every
# register can become an SDFH after the floorplan. Scan flops and clock gates
# come only from the RTL wrappers and the scan step.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG*
  DFFHQx4* DFFLQ* DFFLQN* DFFASRHQN*
  DHL* DLL*
}

# SLVT leaks about ten times what LVT does. A high leakage price keeps it to
# the paths that need it, which holds the SLVT share under the limit.
set_layout_estimate -figures {leak_price 0.6}

# REGISTERS
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CLOCK GATING
# Where a level sets SYNTH_GATING_MIN_BITS, register groups of at least that
# many bits that share an enable get an integrated clock gate in place of their
# hold multiplexers. The gates come with their test enable tied low, and the
# layout flow puts it on scan_en with the scan flops.
if {[info exists ::env(SYNTH_GATING_MIN_BITS)] && $::env(SYNTH_GATING_MIN_BITS) > 0} {
  unset_dont_use ICGx1_ASAP7_75t_R
  set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits $::env(SYNTH_GATING_MIN_BITS)
}

# DESIGN
read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

set effort medium
if {[info exists ::env(SYNTH_EFFORT)]} {
  set effort $::env(SYNTH_EFFORT)
}
synthesize -effort $effort -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt

write_netlist $out_dir/synth.v

# THRESHOLD MIX
set netlist [open $out_dir/synth.v]
set text [read $netlist]
close $netlist
set counts {L 0 R 0 SL 0}
foreach {all flavour} [regexp -all -inline {_ASAP7_75t_(SL|L|R)\s} $text] {
  dict incr counts $flavour
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set slvt_pct [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0.0}]
set summary [open $out_dir/vt.rpt w]
puts $summary [format "cells %d LVT %d RVT %d SLVT %d slvt_pct %.1f" $cells \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] $slvt_pct]
close $summary
if {$slvt_pct > 25.0} {
  error [format "SLVT share %.1f%% over the 25%% limit" $slvt_pct]
}

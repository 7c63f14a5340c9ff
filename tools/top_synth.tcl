# gatesyn tools/top_synth.tcl NETLIST SDC RTL_FILES..
lassign $argv netlist sdc
set rtl_files [lrange $argv 2 end]

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
foreach library $::env(TOP_SYNTH_LIBS) {
  read_liberty $library
}
set_dont_use $::env(TOP_SYNTH_DONT_USE)
set_design_rules -same_polarity

# METAL REVISION
# The revision module keeps its ports, so its constant byte is not folded into the read
# multiplexer, and each bit gets an RVT tie cell of its own. The layout places the opposite
# tie beside each one for a metal-only change.
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H} -per_port
set_keep_hierarchy -ports qm_metal_revision

# DESIGN
set boxes {}
if {[info exists ::env(TOP_SYNTH_BLACKBOXES)]} {
  foreach module $::env(TOP_SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $module
  }
}
read_rtl -top qm_tile {*}$boxes {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc
synthesize

# Flat, with the path of the kept module in its cells' names.
write_netlist -flat -paths $netlist

# REVISION TIES
set file [open $netlist]
set text [read $file]
close $file
set ties [regexp -all {\n\s*TIE(LO|HI)x1_ASAP7_75t_R\s+\\u_config_bus\.u_metal_revision\.} $text]
puts "metal revision: $ties tie cells"
if {$ties != 8} {
  file rename -force $netlist $netlist.bad
  error "metal revision: $ties tie cells in u_config_bus.u_metal_revision, 8 expected"
}

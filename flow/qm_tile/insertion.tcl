# PARTITION TREE INSERTION
# macro clock pins left out
set corner $::env(INSERTION_CORNER)
set scene [dict get {SS slow FF fast} $corner]
set partition $::env(INSERTION_PARTITION)
set results $::env(INSERTION_RESULTS)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {L R SL} {
  foreach library [glob $lib_dir/asap7sc7p5t_*_${vt}VT_${corner}_nldm_2\[12\]*.lib*] {
    read_liberty $library
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib

set ::env(ABSTRACT_VIEW) 1
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/$partition.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
read_spef $results/6_final.spef

set arrivals {}
foreach pin [all_registers -clock_pins] {
  if {[string match fakeram* [get_property [$pin instance] ref_name]]} continue
  with_output_to_variable text {report_arrival -digits 2 [get_full_name $pin]}
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text - early late]} {
    lappend arrivals [expr {($early + $late) / 2.0}]
  }
}
if {[llength $arrivals] < 100} {
  error "insertion: only [llength $arrivals] register clock arrivals in $partition"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set line [format "dict set partition_insertion %s %s {%.1f %.1f %.1f %d}" $partition $scene $mean \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
puts $line
set out [open $::env(INSERTION_OUTPUT) a]
puts $out "$line ;# mean, least and greatest arrival, registers"
close $out

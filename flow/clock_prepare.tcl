# CLOCK WIRES
# Price clock wires at M5, because the tree is routed from M5 up
# (MIN_CLK_ROUTING_LAYER) and the platform's clock estimate is far higher.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# Take the macros off the clock before the tree is built, or the builder puts
# them on a tree of their own. They go back on an earlier branch afterwards.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins [list $inst [$pin getNet]]
  $pin disconnect
}
puts "clock: [llength $::sram_clock_pins] SRAM clock pins held back from the tree"

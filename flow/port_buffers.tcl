# PORT BUFFERS
# Timing-driven placement repairs the design between its iterations and can remove the buffer that
# buffer_ports put behind an input. Put one back wherever an input now meets logic directly, at its
# pin, and keep it from later removal.
set block [ord::get_db_block]
set restored 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [string match clk* [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set direct 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {!$direct} continue
  set box [$bterm getBBox]
  set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_R \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name port_input -net_name port_input]
  [$block findInst [get_full_name $buffer]] setDoNotTouch 1
  incr restored
}
puts "port buffers: $restored inputs met logic directly and got a buffer back"

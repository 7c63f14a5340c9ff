# MODE
# The flow leaves scan_en free, so that shift paths get hold repair. Sign-off names
# the mode, and scan_en is then held by case analysis.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}

# CLOCKS
set core_period 1023
set reg_period 4000
if {$mode eq "shift"} {
  set core_period 10000
  set reg_period 10000
}
create_clock -name core_clk -period $core_period [get_ports clk_core]
create_clock -name reg_clk -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# CASE ANALYSIS
# Hold scan_en low in functional mode, so the scan muxes take functional data.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
# shift mode, every clock gate open
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVE AND LOAD
# Leave out the drivers for the views, because the timing model would count the driver
# into every arc.
if {![info exists ::env(ABSTRACT_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# RECEIVE LINKS
set rx_in [get_ports -filter "direction == input" rx*]
set rx_out [get_ports -filter "direction == output" rx*]
set_input_delay {*}$core_outside -max 400 $rx_in
set_input_delay {*}$core_outside -min 0 $rx_in
set_output_delay {*}$core_outside -max 450 $rx_out
set_output_delay {*}$core_outside -min 0 $rx_out

# TILE OUTPUTS
set tx_out [get_ports -filter "direction == output" tx*]
set tx_in [get_ports -filter "direction == input" tx*]
set_input_delay {*}$core_outside -max 560 $tx_in
set_input_delay {*}$core_outside -min 0 $tx_in
set_output_delay {*}$core_outside -max 560 $tx_out
set_output_delay {*}$core_outside -min 0 $tx_out

# REGISTER PORT
set reg_in [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_out [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_outside -max [expr {0.4 * $reg_period}] $reg_in
set_input_delay {*}$reg_outside -min 0 $reg_in
set_output_delay {*}$reg_outside -max [expr {0.4 * $reg_period}] $reg_out
set_output_delay {*}$reg_outside -min 0 $reg_out

# SCAN
# Time chain 11 from the register clock, because it holds that clock's flops.
set scan_io_delay [expr {0.2 * $core_period}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain <= 10} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max $scan_io_delay [concat $core_scan_in [get_ports scan_en]]
set_input_delay {*}$core_outside -min 0 [concat $core_scan_in [get_ports scan_en]]
set_output_delay {*}$core_outside -max $scan_io_delay $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$reg_outside -max $scan_io_delay [get_ports {scan_in[11]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$reg_outside -max $scan_io_delay [get_ports {scan_out[11]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[11]}]
# Bound scan_en by the shift period in the flow, as in shift mode, because it changes only
# while the clocks shift at 100 MHz.
if {$mode eq "flow"} {
  set_max_delay 10000 -from [get_ports scan_en]
}

# RESETS
# Bound the asynchronous resets to one period of the clock they enter and drop their hold,
# because they reach only the two-stage reset synchronizers and have no clock at the pins.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay $reg_period -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]

# REGISTER PORT CROSSING
# Bound every crossing to one core period, so that the held words settle before the synchronized
# request or acknowledge level selects them. Drop hold, which the handshake makes meaningless
# between unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

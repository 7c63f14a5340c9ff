# MODE
# Sign-off sets SIGNOFF_MODE for each mode. The layout flow reads this file as
# func with scan_en left free, so that shift paths get their hold repair in the
# same runs.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}

# CORE CLOCK
set period 1023
if {$mode eq "shift"} {
  set period 10000
}
create_clock -name core_clk -period $period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAM macros by 10% at every corner, because they have a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x32]

# TEST MODE
if {[info exists ::env(SIGNOFF_MODE)] || [info exists ::SIGNOFF_MODE]} {
  # scan_en per mode
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# PORT GROUPS
set link_inputs [get_ports -filter "direction == input" rx_*]
set link_outputs [get_ports -filter "direction == output" rx_*]
set central_inputs [get_ports -filter "direction == input" xq_*]
set central_outputs [get_ports -filter "direction == output" xq_*]
set register_inputs [get_ports -filter "direction == input" cfg_*]
set register_outputs [get_ports -filter "direction == output" cfg_*]
set test_inputs [get_ports {scan_en scan_in*}]
set test_outputs [get_ports scan_out*]

# BOUNDARY ELECTRICAL
# Leave out the drivers for the views (ABSTRACT_VIEW), because the timing model
# would count the driver into every arc.
if {![info exists ::env(ABSTRACT_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Keep the outputs sharp, because the top's timing model of this partition
# counts the wire inside into the output slew. Without this the top's cells see
# more than their 320 ps limit (seen on xq_flit_data).
set_max_transition 150 [all_outputs]

# BOUNDARY BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# receive link from the tile pins
set_input_delay {*}$outside -max 460 $link_inputs
set_input_delay {*}$outside -min -20 $link_inputs
set_output_delay {*}$outside -max 512 $link_outputs
set_output_delay {*}$outside -min -20 $link_outputs

# central partition
set_input_delay {*}$outside -max 614 $central_inputs
set_input_delay {*}$outside -min -20 $central_inputs
set_output_delay {*}$outside -max 614 $central_outputs
set_output_delay {*}$outside -min -20 $central_outputs

# register bus
set_input_delay {*}$outside -max 614 $register_inputs
set_input_delay {*}$outside -min -20 $register_inputs
set_output_delay {*}$outside -max 614 $register_outputs
set_output_delay {*}$outside -min -20 $register_outputs

# synchronized reset
set_input_delay {*}$outside -max 614 [get_ports rst_core_n]
set_input_delay {*}$outside -min -20 [get_ports rst_core_n]

# scan
set_input_delay {*}$outside -max 614 $test_inputs
set_input_delay {*}$outside -min -20 $test_inputs
set_output_delay {*}$outside -max 614 $test_outputs
set_output_delay {*}$outside -min -20 $test_outputs

set tree_built 1
source flow/qm_tile/load.tcl
set_propagated_clock [all_clocks]

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# EXTRACTION
# The platform gives M8 and M9 no resistance; the extraction rules' values are used.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(TOP_DIR)/6_final.spef

# REPORTS
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -scene slow -group_path_count 5 -format end
report_checks -path_delay min -scene fast -group_path_count 5 -format end
report_design_area

# VIEWS
write_verilog $::env(TOP_DIR)/6_final.v
write_def $::env(TOP_DIR)/6_final.def
write_sdc $::env(TOP_DIR)/6_final.sdc
source flow/qm_tile/bumps.tcl
write_db $::env(STAGE_OUTPUT)

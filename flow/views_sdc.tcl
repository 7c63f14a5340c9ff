# MODE SDC
# Write the mean clock arrival that the port budgets count from as a reference pin of the routed
# netlist, so that the file needs no sign-off script.
foreach library $::env(SDC_LIBS) {
  read_liberty $library
}
read_db $::env(SDC_ODB)
read_spef $::env(SDC_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(SDC_MODE)
read_sdc $::env(SDC_SOURCE)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(SDC_OUTPUT)

# TAP REPORT AFTER THE ECO
# Measure the taps again on the new extraction, because hold repair may move clock pins' loads
# and the router may move the trunk.
source flow/qm_tile/clock.tcl
source flow/qm_tile/tap_report.tcl
source $::env(PARTITION_INSERTION_FILE)
set failures [write_tap_report $output.tap_report.txt "extracted, after the ECO"]
puts "tap report: $failures budgets missed"

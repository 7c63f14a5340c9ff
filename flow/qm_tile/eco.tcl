# TAP REPORT AFTER THE ECO
# Hold repair may move clock pins' loads and the router may move the trunk, so the taps are
# measured again on the new extraction.
source flow/qm_tile/clock.tcl
source flow/qm_tile/tap_report.tcl
source $::env(PARTITION_INSERTION_FILE)
set failures [write_tap_report $output.tap_report.txt "extracted, after the ECO"]
puts "tap report: $failures budgets missed"

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_TIMING_SDC)
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

source [file join [file dirname $::env(POST_CTS_TCL)] clock_slew.tcl]

# timing repair
repair_timing_helper
detailed_placement
check_placement -verbose

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(SLICE_TIMING_SDC)
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

source [file join [file dirname $::env(POST_CTS_TCL)] slice_gate_balance.tcl]
source [file join [file dirname $::env(POST_CTS_TCL)] slice_sram_clock.tcl]
source [file join [file dirname $::env(POST_CTS_TCL)] clock_slew.tcl]

# timing repair
repair_timing_helper
detailed_placement
check_placement -verbose

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_TIMING_SDC)
estimate_parasitics -placement

source [file join [file dirname $::env(POST_CTS_TCL)] clock_slew.tcl]
source [file join [file dirname $::env(POST_CTS_TCL)] top_clock_balance.tcl]
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns

# timing repair
# After the tree the top missed setup by 1.25 ns and hold at 24,886 endpoints (run 19), mostly
# from the tree's latency and its spread at FF, which repair can't mend. This pass repairs hold
# alone, up to a buffer budget, and leaves setup for the redesigned tree.
if {[env_var_equals TOP_REPAIR_SETUP 1]} {
    repair_timing_helper
} else {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT) \
        -allow_setup_violations -verbose
}
detailed_placement
check_placement -verbose

# port budgets from the built tree
# Wires are estimated before the constraints are read, since the port budgets refer to the
# register nearest the mean arrival, which is chosen as the constraints are read.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(TOP_TIMING_SDC)

source [file join [file dirname $::env(POST_CTS_TCL)] clock_slew.tcl]
if {[env_var_equals TOP_TREE_BALANCE 1]} {
    source [file join [file dirname $::env(POST_CTS_TCL)] top_root_run.tcl]
}
source [file join [file dirname $::env(POST_CTS_TCL)] top_slice_trunk.tcl]
if {[env_var_equals TOP_TREE_BALANCE 1]} {
    source [file join [file dirname $::env(POST_CTS_TCL)] top_tree_reach.tcl]
}
source [file join [file dirname $::env(POST_CTS_TCL)] top_clock_balance.tcl]
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns

# timing repair
# After the tree the top missed setup by 1.24 ns and hold by 225 ps at FF (run 19), mostly from
# the tree's 1.2 ns latency and its spread: hold repair stopped at its buffer limit (RSZ-0060)
# after 14,291 buffers with hold still at -204 ps. Run 24's tree still left 274 ps of skew at the
# port registers, so with TOP_REPAIR_TIMING = 1 only setup is repaired here, and hold waits for
# a tree with less skew.
if {[env_var_equals TOP_REPAIR_TIMING 1]} {
    repair_timing_helper -setup
    report_worst_slack -max
    report_tns
}
# hold, with TOP_REPAIR_HOLD = 1, on a tree balanced by top_tree_balance.tcl
if {[env_var_equals TOP_REPAIR_HOLD 1]} {
    set before [llength [[ord::get_db_block] getInsts]]
    repair_timing_helper -hold
    puts "hold repair: [expr {[llength [[ord::get_db_block] getInsts]] - $before}] instances added"
    if {![env_var_equals TOP_PORT_HOLD 0]} {
        source [file join [file dirname $::env(POST_CTS_TCL)] top_port_hold.tcl]
    }
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}
detailed_placement
check_placement -verbose

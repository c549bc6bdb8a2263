# Timing of one top database at SS with the wire estimate that each stage of the flow uses, set side
# by side: the placement estimate (the flow's wire RC, top_wire_rc.tcl), the global route's own
# parasitics where the database holds its guides, and an extracted SPEF where one is named.
# Each source writes STUDY_DIR/<source>.rpt (the worst paths with their clock paths, WNS, TNS and
# worst hold) and one line to STUDY_DIR/summary.tsv. STUDY_THROUGH and STUDY_TO, when set, are pin
# patterns of one more path that every source reports.
foreach library [concat $::env(SLOW_LIB_FILES) $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib] {
    read_liberty $library
}
read_db $::env(STUDY_DB)
set ::clock_tree_built 1
read_sdc $::env(STUDY_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
file mkdir $::env(STUDY_DIR)
set summary [open $::env(STUDY_DIR)/summary.tsv w]
puts $summary "source\tsetup_wns_ps\tsetup_tns_ns\thold_wns_ps"

proc study_report {source} {
    set report [open $::env(STUDY_DIR)/$source.rpt w]
    sta::redirect_string_begin
    if {[info exists ::env(STUDY_THROUGH)] && $::env(STUDY_THROUGH) ne ""} {
        set through [get_pins -quiet $::env(STUDY_THROUGH)]
        set to [get_pins -quiet $::env(STUDY_TO)]
        if {[llength $through] == 0 || [llength $to] == 0} {
            utl::error FLW 31 "Study: no pin matches $::env(STUDY_THROUGH) or $::env(STUDY_TO)"
        }
        report_checks -path_delay max -through $through -to $to \
            -fields {cap slew fanout} -digits 2 -format full_clock_expanded
    }
    report_checks -path_delay max -group_path_count 3 -fields {cap slew fanout} -digits 2 -format full_clock_expanded
    report_checks -path_delay min -group_path_count 3 -fields {cap slew fanout} -digits 2 -format full_clock_expanded
    puts $report [sta::redirect_string_end]
    close $report
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    puts $::summary [format "%s\t%.1f\t%.1f\t%.1f" $source $setup $tns $hold]
    utl::report [format "Study %s: setup %.1f ps, TNS %.1f ns, hold %.1f ps" $source $setup $tns $hold]
}

estimate_parasitics -placement
study_report placement
if {[llength [[ord::get_db_block] getNets]] > 0 && [catch {estimate_parasitics -global_routing} message] == 0} {
    study_report global_route
} else {
    utl::report "Study: no global route parasitics ($message)"
}
if {[info exists ::env(STUDY_SPEF)] && $::env(STUDY_SPEF) ne ""} {
    # read with the default divider, as in the study of run 45, whose figures matched sign-off's
    read_spef $::env(STUDY_SPEF)
    study_report spef
}
close $summary

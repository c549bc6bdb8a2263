# tree study of a top database at SS alone: worst paths, failing endpoints, and every register's and
# clock gate's clock arrival (make top-tree-study; summary by flow/scripts/tree_arrivals.py)
# Wires are estimated before the constraints are read, since the port budgets refer to the register
# nearest the mean arrival, which is chosen as they are read.
set stage $::env(TOP_REPORT_STAGE)
set out $::env(TOP_REPORT_DIR)
file mkdir $out
foreach library $::env(SLOW_LIB_FILES) { read_liberty $library }
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
read_sdc $::env(TOP_REPORT_SDC)
if {![info exists ::env(STUDY_SKIP_PATHS)]} {
report_worst_slack -max -digits 1 > $out/wns.txt
report_worst_slack -min -digits 1 >> $out/wns.txt
report_tns -digits 1 >> $out/wns.txt
report_checks -path_delay max -group_path_count 6 -format full_clock_expanded -fields {fanout} -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 6 -format full_clock_expanded -fields {fanout} -digits 1 > $out/hold_paths.txt
report_checks -path_delay max -group_path_count 20000 -endpoint_path_count 1 -format end -digits 1 -slack_max 0 > $out/setup_ends.txt
report_checks -path_delay min -group_path_count 20000 -endpoint_path_count 1 -format end -digits 1 -slack_max 0 > $out/hold_ends.txt
}
# arrivals
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set f [open $out/arrivals.tsv w]
set failed 0
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    if {[catch {
        set name [get_full_name [$pin instance]]
        set inst [sta::sta_to_db_inst [$pin instance]]
        set loc [$inst getLocation]
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set net [$iterm getNet]
        set dname none; set dmaster none
        if {$net ne "NULL"} {
            set drv_iterm [$net getFirstOutput]
            if {$drv_iterm ne "NULL"} { set drv [$drv_iterm getInst]; set dname [$drv getName]; set dmaster [[$drv getMaster] getName] } else { set dname [$net getName]; set dmaster port }
        }
        puts $f [format "%s\t%.2f\t%.2f\t%.1f\t%s\t%s" [$inst getName] [expr {[lindex $loc 0]/double($dbu)}] [expr {[lindex $loc 1]/double($dbu)}] [expr {[lindex [dict values $corners] 0]*1e12}] $dname $dmaster]
    } message]} {
        incr failed
        if {$failed < 5} { puts "arrival row failed on [get_full_name $pin]: $message" }
    }
}
puts "arrival rows failed: $failed"
close $f

# clock gates: arrival at the gate's clock pin, its register count and their mean arrival
set f [open $out/gates.tsv w]
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set pin [get_pins [$gate getName]/CLK]
    set a [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $a clk]} continue
    set loc [$gate getLocation]
    puts $f [format "%s\t%.2f\t%.2f\t%.1f" [$gate getName] [expr {[lindex $loc 0]/double($dbu)}] [expr {[lindex $loc 1]/double($dbu)}] [expr {[lindex [dict values [dict get $a clk]] 0]*1e12}]]
}
close $f
puts "gates written"

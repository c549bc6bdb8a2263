# gated branches
if {[env_var_equals TOP_TREE_BALANCE 1]} {
    source [file join [file dirname [info script]] top_tree_balance.tcl]
} else {
    source [file join [file dirname [info script]] slice_gate_balance.tcl]
}

# slice clock pins
# Each slice's registers should be clocked at the register mean, so its pin at the mean less the
# slice's own insertion delay from its slow view. Where the latest pin on the trunk is later than
# that, the register tree's root takes delay buffers first, and then each early pin takes buffers
# up to its own mark.
set view [open $::env(SLICE_SLOW_LIB)]
regexp {max_clock_tree_path;.*?values\("([0-9.]+)"\)} [read $view] -> slice_insertion
close $view
set slice_insertion [expr {$slice_insertion * 1e-12}]
sta::worst_slack_cmd max
set mean [expr {[mean_clock_arrival clk slow] * 1e-12}]
set latest 0
set slice_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins [$inst getName]/clk]
    lappend slice_pins $pin
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow]
    set latest [expr {max($latest, $arrival)}]
}
set root_steps [expr {int(ceil(($latest + $slice_insertion - $mean) / $step_delay))}]
set root_loads {}
foreach iterm [[[$port_buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match slice_* [[$iterm getInst] getName]]} {
        lappend root_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set first_load [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
}
for {set step 0} {$step < $root_steps} {incr step} {
    insert_buffer -buffer_cell $step_master -load_pins $root_loads \
        -buffer_name register_delay_$step -net_name register_delay_${step}_net
    set delay [driver_of {*}$first_load]
    set root_loads [get_pins [$delay getName]/A]
    set first_load [list [$delay getName] A]
}
estimate_parasitics -placement
set mean [expr {[mean_clock_arrival clk slow] * 1e-12}]
puts [format "slice balance: latest slice pin %.1f ps, %d delay buffers at the register root, register mean %.1f ps" \
    [expr {$latest * 1e12}] [expr {max($root_steps, 0)}] [expr {$mean * 1e12}]]
set slice_added 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins [$inst getName]/clk]
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow]
    set steps [expr {int(round(($mean - $slice_insertion - $arrival) / $step_delay))}]
    puts [format "slice balance: %s pin at %.1f ps, registers at %.1f ps, %d buffers" [$inst getName] \
        [expr {$arrival * 1e12}] [expr {($arrival + $slice_insertion) * 1e12}] [expr {max($steps, 0)}]]
    for {set step 0} {$step < $steps} {incr step} {
        set name [format "slice_delay_%d" $slice_added]
        insert_buffer -buffer_cell $step_master -load_pins $pin -buffer_name $name -net_name ${name}_net
        incr slice_added
    }
}
estimate_parasitics -placement

# register arrival spread
set arrivals {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    lappend arrivals [expr {[dict get $corners slow] * 1e12}]
}
set arrivals [lsort -real $arrivals]
set count [llength $arrivals]
puts [format "clock balance: %d registers on clk, slow arrival %.1f min, %.1f at 5%%, %.1f mean, %.1f at 95%%, %.1f max (ps)" \
    $count [lindex $arrivals 0] [lindex $arrivals [expr {$count / 20}]] [mean_clock_arrival clk slow] \
    [lindex $arrivals [expr {$count * 19 / 20}]] [lindex $arrivals end]]

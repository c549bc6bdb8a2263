# gated branches
source [file join [file dirname [info script]] slice_gate_balance.tcl]

# slice clock pins
# The tree builder pads the register tree for the slices' insertion delay, and in run 19 it left
# the slice pins more than 200 ps earlier than that delay needs. Each pin takes buffers up to the
# register mean less the slice's own insertion delay from its slow view.
set view [open $::env(SLICE_SLOW_LIB)]
regexp {max_clock_tree_path;.*?values\("([0-9.]+)"\)} [read $view] -> slice_insertion
close $view
set slice_insertion [expr {$slice_insertion * 1e-12}]
set mean [expr {[mean_clock_arrival clk slow] * 1e-12}]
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

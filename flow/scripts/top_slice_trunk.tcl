# slice clock trunk
# The slices' clock pins were taken off the clock net before the tree was built, so that the tree
# builder makes one register tree without padding it for the slices' insertion delay (run 19 put
# 28 delay buffers at its root for that). Here each pin goes back on the root net through a trunk
# of placed repeaters: from the clock port down the centre channel to the middle of the spine,
# then along the spine to a tap between each column's two pin edges.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::trunk_master BUFx12f_ASAP7_75t_L
set ::trunk_step 70.0
set ::trunk_repeaters 0

proc micron_box {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# the cell that drives a pin's net, such as a buffer just inserted ahead of it
proc driver_of {inst_name pin_name} {
    set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
    return [[[$iterm getNet] getFirstOutput] getInst]
}

# root net and slices
# The root is the repeater that the slew step put beside the clock port.
set port_buffer [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
set root_net [[$port_buffer findITerm Y] getNet]
lassign [micron_box $port_buffer] root_x root_y
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend slices $inst
    }
}
foreach slice $slices {
    [$slice findITerm clk] connect $root_net
}
estimate_parasitics -placement

# geometry
lassign [micron_box [$block findInst u_slice_1]] - - column_1_right
lassign [micron_box [$block findInst u_slice_2]] column_2_left
lassign [micron_box [$block findInst u_slice_4]] - - - spine_low
lassign [micron_box [$block findInst u_slice_0]] - spine_high
set channel_x [expr {($column_1_right + $column_2_left) / 2}]
set spine_y [expr {($spine_low + $spine_high) / 2}]

# column taps
# Each tap stands in the middle of the spine under its column's pin and drives the north and
# south slice of the column.
set taps {}
for {set column 0} {$column < 4} {incr column} {
    set north [$block findInst u_slice_$column]
    set south [$block findInst u_slice_[expr {$column + 4}]]
    set pin_box [[$north findITerm clk] getBBox]
    set pin_x [expr {[$pin_box xCenter] / double($dbu)}]
    insert_buffer -buffer_cell $::trunk_master -location [list $pin_x $spine_y] \
        -load_pins [list [get_pins u_slice_$column/clk] [get_pins u_slice_[expr {$column + 4}]/clk]] \
        -buffer_name slice_tap_$column -net_name slice_tap_${column}_net
    set tap [driver_of u_slice_$column clk]
    dict set taps $column [list [get_pins [$tap getName]/A] $pin_x]
}

# repeaters from the root towards a set of taps, one every trunk_step along a straight run
proc run_repeaters {loads x1 y1 x2 y2} {
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set count [expr {int(floor($length / $::trunk_step))}]
    for {set step 1} {$step <= $count} {incr step} {
        set fraction [expr {$step * $::trunk_step / $length}]
        set x [expr {$x1 + ($x2 - $x1) * $fraction}]
        set y [expr {$y1 + ($y2 - $y1) * $fraction}]
        insert_buffer -buffer_cell $::trunk_master -location [list $x $y] -load_pins $loads \
            -buffer_name slice_trunk_$::trunk_repeaters -net_name slice_trunk_${::trunk_repeaters}_net
        incr ::trunk_repeaters
    }
}

# channel run from the port buffer down to the spine
set all_taps [lmap column {0 1 2 3} { lindex [dict get $taps $column] 0 }]
run_repeaters $all_taps $channel_x $root_y $channel_x $spine_y

# spine runs, west and east, each shared by its two columns up to the inner tap
foreach {inner outer} {1 0 2 3} {
    lassign [dict get $taps $inner] inner_load inner_x
    lassign [dict get $taps $outer] outer_load outer_x
    set side [expr {$inner_x < $channel_x ? -1 : 1}]
    run_repeaters [list $inner_load $outer_load] $channel_x $spine_y \
        [expr {$inner_x - $side * $::trunk_step / 2}] $spine_y
    run_repeaters [list $outer_load] [expr {$inner_x - $side * $::trunk_step / 2}] $spine_y $outer_x $spine_y
}
estimate_parasitics -placement
sta::worst_slack_cmd max
utl::report "Slice trunk: [llength $slices] slice pins, 4 taps and $::trunk_repeaters repeaters from ([format %.1f $root_x], [format %.1f $root_y])"
foreach slice $slices {
    set pin [get_pins [$slice getName]/clk]
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow]
    utl::report [format "Slice trunk: %s pin at %.1f ps" [$slice getName] [expr {$arrival * 1e12}]]
}

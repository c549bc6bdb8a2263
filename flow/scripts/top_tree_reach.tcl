# tree reach
# On run 36's tree one BUFx24 above the south slice row drove twelve leaf buffers in the south port
# strip, 115 to 130 um away across the slices, and their inputs saw 337 ps of transition at SS
# (limit 60 ps), which the slew step (clock_slew.tcl) cannot mend by size. The builder had placed
# the level's buffer at its point of the tree, which lay over a slice, and legalization moved it to
# the nearest free row. Here, on each tree net whose loads still see more than CLOCK_SLEW_TARGET,
# every load (buffer, clock gate or register; not a slice's clock pin, which top_slice_trunk.tcl
# drives) more than TOP_TREE_REACH um from the driver is gathered with the far loads near it (within
# half the reach), and each group gets a repeater (TOP_TREE_REACH_CELL) at its centre, which the
# net's driver then drives alone. The balance that follows (top_tree_balance.tcl) sees the added
# delay, but moves no group earlier. TOP_TREE_REACH = 0 (the default) leaves the tree as built.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach_um [expr {[env_var_exists_and_non_empty TOP_TREE_REACH] ? $::env(TOP_TREE_REACH) : 0}]
set reach_slew $::env(CLOCK_SLEW_TARGET)
set reach_cell [expr {[env_var_exists_and_non_empty TOP_TREE_REACH_CELL] ? $::env(TOP_TREE_REACH_CELL) : "BUFx12f_ASAP7_75t_L"}]
set reach [expr {int($reach_um * $dbu)}]
set gather [expr {$reach / 2}]

proc tr_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a point inside a slice (with the margin) moves to the slice's nearest edge, just outside it
proc tr_off_blocks {blocks point margin} {
    lassign $point x y
    foreach box $blocks {
        lassign $box x0 y0 x1 y1
        set x0 [expr {$x0 - $margin}]
        set y0 [expr {$y0 - $margin}]
        set x1 [expr {$x1 + $margin}]
        set y1 [expr {$y1 + $margin}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] -> x y
    }
    return [list $x $y]
}

proc tr_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# tree nets from the clock port through buffers and clock gates, with their driving instance
proc tr_tree_nets {block} {
    set found {}
    set nets [list [[$block findBTerm clk] getNet]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend nets [[$inst findITerm GCLK] getNet]
            }
        }
    }
    return $found
}

if {$reach_um > 0} {
    set master [[ord::get_db] findMaster $reach_cell]
    if {$master eq "NULL"} { utl::error FLW 22 "tree reach: no cell $reach_cell" }
    set margin [expr {2 * $dbu}]
    set blocks {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set added 0
    set nets_changed 0
    set longest 0
    estimate_parasitics -placement
    foreach net [tr_tree_nets $block] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set worst 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
            set worst [expr {max($worst, $slew)}]
        }
        if {$worst <= $reach_slew} continue
        set origin [tr_centre [$driver getInst]]
        set far {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            set where [tr_centre $inst]
            set distance [tr_distance $origin $where]
            if {$distance > $reach} {
                lappend far [list $iterm $where $distance]
                set longest [expr {max($longest, $distance)}]
            }
        }
        if {![llength $far]} continue
        incr nets_changed
        # groups, seeded from the farthest load left
        set far [lsort -integer -decreasing -index 2 $far]
        while {[llength $far]} {
            set seed [lindex $far 0 1]
            set group {}
            set rest {}
            foreach row $far {
                if {[tr_distance $seed [lindex $row 1]] <= $gather} { lappend group $row } else { lappend rest $row }
            }
            set far $rest
            set xs 0
            set ys 0
            foreach row $group {
                incr xs [lindex $row 1 0]
                incr ys [lindex $row 1 1]
            }
            set centre [list [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]]
            # repeaters every reach along the way, each moved off any slice to the slice's
            # nearest edge, and one at the group's centre when the group has several loads
            set points {}
            set span [tr_distance $origin $centre]
            set steps [expr {int(ceil($span / double($reach))) - 1}]
            for {set k 1} {$k <= $steps} {incr k} {
                set f [expr {$k / double($steps + 1)}]
                lappend points [tr_off_blocks $blocks [list \
                    [expr {int([lindex $origin 0] + $f * ([lindex $centre 0] - [lindex $origin 0]))}] \
                    [expr {int([lindex $origin 1] + $f * ([lindex $centre 1] - [lindex $origin 1]))}]] $margin]
            }
            if {[llength $group] > 1 || ![llength $points]} { lappend points [tr_off_blocks $blocks $centre $margin] }
            set feed $net
            set first ""
            foreach point $points {
                set name [format "tree_reach_%d" $added]
                set inst [odb::dbInst_create $block $master $name]
                set out [odb::dbNet_create $block ${name}_net]
                $out setSigType CLOCK
                $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] [expr {[lindex $point 1] - [$master getHeight] / 2}]
                $inst setPlacementStatus PLACED
                [$inst findITerm A] connect $feed
                [$inst findITerm Y] connect $out
                set feed $out
                if {$first eq ""} { set first $name }
                incr added
            }
            foreach row $group {
                set iterm [lindex $row 0]
                $iterm disconnect
                $iterm connect $feed
            }
            puts [format "tree reach: %d repeaters from %s drive %d loads of %s (%.1f ps), %.1f um from %s, centre (%.1f, %.1f) um" \
                [llength $points] $first [llength $group] [$net getName] $worst [expr {$span / double($dbu)}] \
                [[$driver getInst] getName] [expr {[lindex $centre 0] / double($dbu)}] [expr {[lindex $centre 1] / double($dbu)}]]
        }
    }
    global_connect
    estimate_parasitics -placement
    puts [format "tree reach: %d repeaters (%s) on %d tree nets over %s ps with loads over %.0f um from their driver; farthest load %.1f um" \
        $added $reach_cell $nets_changed $reach_slew $reach_um [expr {$longest / double($dbu)}]]
}

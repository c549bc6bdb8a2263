# port hold
# After the flow's hold repair on run 36's tree, 2,786 endpoints still missed hold at SS, most of
# them on paths from input ports (store data into u_store_data, issue ports into u_issue, scan inputs
# into the chains' first flops), by up to 125 ps: each port's budget counts from the mean clock
# arrival, and the capturing register's clock path of about 900 ps carries the 5% late derating.
# The repair had put one BUFx2 on such a path and stopped there: the resizer keeps a hold buffer
# only if its driver's slew does not rise, and a second buffer loads the first one more than the
# register pin did (OpenROAD resizer, RepairHold::repairEndHold). Here each endpoint whose worst
# hold path starts at an input port, or ends at a scan input (SI, where the resizer stopped alike on
# paths from a chain's previous flop), and misses TOP_PORT_HOLD_MARGIN (ps) takes a chain of hold
# cells ahead of its pin that covers the miss, as far as its setup slack allows (the chain's delay
# counted 1.5 times against it). Two rounds; each reads the timing again.
# Read alone on run 36's tree at SS: with BUFx2 chains (18 ps a cell) hold went from -125.2 to
# -47.5 ps, failing endpoints 2,786 to 290, 8,436 buffers (615 um2) in 98 s; with HB4xp67 alone
# (60 ps a cell) to -47.5 ps with 4,207 cells (429 um2), 303 endpoints failing. In run 38's tree
# step: 19,256 BUFx2, hold -265.9 ps before repair to -88.7 ps after both, hold buffers 7.62% of
# the top's cell area.
set block [ord::get_db_block]
# The chain's cells come from TOP_PORT_HOLD_CELLS, a list of cell:step pairs in rising step, each
# step the ps of delay that the cell is counted for at SS. The default list is the kit's hold buffers
# HB1xp67 to HB4xp67 in RVT, counted at 80% of their delay into the next one's input (Liberty, SS,
# 10 ps input slew, 0.72 fF: 28, 42, 58 and 75 ps for 0.058 to 0.102 um2; BUFx2 in LVT gives 24 ps for
# 0.073 um2). A miss takes as many of the last cell as fit, and the smallest cell that covers the
# rest. With BUFx2 alone, 18 ps a step, run 39's chains took the top's hold buffers to 8.26% of its
# cell area. The flow's dont-use list bars every *xp* cell from the resizer; the step places its
# cells itself.
set ph_cells {}
foreach pair [expr {[env_var_exists_and_non_empty TOP_PORT_HOLD_CELLS] ? $::env(TOP_PORT_HOLD_CELLS) : \
        "HB1xp67_ASAP7_75t_R:22 HB2xp67_ASAP7_75t_R:34 HB3xp67_ASAP7_75t_R:46 HB4xp67_ASAP7_75t_R:60"}] {
    lassign [split $pair :] cell step
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL" || ![string is double -strict $step]} { utl::error FLW 40 "port hold: cannot use $pair" }
    lappend ph_cells [list $master $step]
}
set ph_margin [expr {[env_var_exists_and_non_empty TOP_PORT_HOLD_MARGIN] ? $::env(TOP_PORT_HOLD_MARGIN) : 5}]
# the cells for a miss of the given ps, and their counted delay; the flow sources this file inside
# a procedure, so the cell list is passed, not shared
proc ph_chain {ph_cells miss} {
    lassign [lindex $ph_cells end] ph_master ph_step
    set chain {}
    set delay 0.0
    while {$miss - $delay > $ph_step} {
        lappend chain $ph_master
        set delay [expr {$delay + $ph_step}]
    }
    if {$miss - $delay > 0} {
        foreach pair $ph_cells {
            lassign $pair master step
            if {$step >= $miss - $delay} {
                lappend chain $master
                set delay [expr {$delay + $step}]
                break
            }
        }
    }
    return [list $chain $delay]
}
set ph_added 0
set ph_short 0
for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -placement
    set ends [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1 \
        -slack_max $ph_margin]
    # Every path end is read before any other timing query or netlist change, either of which
    # frees the path ends (a pin's slack query in between stopped the probe with a crash).
    set found {}
    foreach end $ends {
        set pin [get_property $end endpoint]
        if {![[get_property $end startpoint] is_top_level_port] && [get_property $pin lib_pin_name] ne "SI"} continue
        # slack in the constraints' time unit, ps
        lappend found [list $pin [get_property $end slack]]
    }
    set rows {}
    foreach row $found {
        lassign $row pin hold
        lappend rows [list [sta::sta_to_db_pin $pin] $hold [get_property $pin slack_max]]
    }
    set round_added 0
    set round_ends 0
    foreach row $rows {
        lassign $row iterm hold setup
        lassign [ph_chain $ph_cells [expr {$ph_margin - $hold}]] chain delay
        # the chain may take two thirds of the setup slack: drop its last cells until it fits
        if {[string is double -strict $setup] && $setup < 1e6} {
            set cut 0
            while {[llength $chain] && 1.5 * $delay > $setup} {
                set chain [lrange $chain 0 end-1]
                set delay 0.0
                foreach master $chain {
                    foreach pair $ph_cells { if {[lindex $pair 0] eq $master} { set delay [expr {$delay + [lindex $pair 1]}] } }
                }
                set cut 1
            }
            if {$cut} { incr ph_short }
        }
        set count [llength $chain]
        if {$count < 1} continue
        if {$iterm eq "NULL" || $iterm eq ""} continue
        lassign [[$iterm getInst] getLocation] x y
        for {set k 0} {$k < $count} {incr k} {
            set name [format "port_hold_%d" $ph_added]
            set inst [odb::dbInst_create $block [lindex $chain $k] $name]
            set net [odb::dbNet_create $block ${name}_net]
            set old [$iterm getNet]
            $iterm disconnect
            $iterm connect $net
            [$inst findITerm A] connect $old
            [$inst findITerm Y] connect $net
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr ph_added
            incr round_added
        }
        incr round_ends
    }
    puts [format "port hold: round %d, %d endpoints from input ports or at scan inputs, %d cells" $round $round_ends $round_added]
    if {!$round_added} break
}
global_connect
estimate_parasitics -placement
puts [format "port hold: %d cells (%s); %d endpoints held short by their setup slack" \
    $ph_added [join [lmap pair $ph_cells {[lindex $pair 0] getName}] ", "] $ph_short]

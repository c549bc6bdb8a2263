# port hold
# After the flow's hold repair on run 36's tree, 2,786 endpoints still missed hold at SS, most of
# them on paths from input ports (store data into u_store_data, issue ports into u_issue, scan inputs
# into the chains' first flops), by up to 125 ps: each port's budget counts from the mean clock
# arrival, and the capturing register's clock path of about 900 ps carries the 5% late derating.
# The repair had put one BUFx2 on such a path and stopped there: the resizer keeps a hold buffer
# only if its driver's slew does not rise, and a second buffer loads the first one more than the
# register pin did (OpenROAD resizer, RepairHold::repairEndHold). Here each endpoint whose worst
# hold path starts at an input port, or ends at a scan input (SI, where the resizer stopped alike on
# paths from a chain's previous flop), and misses TOP_PORT_HOLD_MARGIN (ps) takes a chain of BUFx2
# ahead of its pin, one per TOP_PORT_HOLD_STEP ps of the miss, as far as its setup slack allows
# (the chain's delay counted 1.5 times against it). Two rounds; each reads the timing again.
# Read alone on run 36's tree (build/port-hold-probe-r36b.log): hold at SS -125.2 to -47.5 ps,
# failing endpoints 2,786 to 290, 8,436 buffers in 98 s. In run 38's tree step: 19,256 buffers,
# hold -265.9 ps before repair to -88.7 ps after both, hold buffers 7.62% of the top's cell area.
set block [ord::get_db_block]
set ph_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set ph_margin [expr {[env_var_exists_and_non_empty TOP_PORT_HOLD_MARGIN] ? $::env(TOP_PORT_HOLD_MARGIN) : 5}]
set ph_step [expr {[env_var_exists_and_non_empty TOP_PORT_HOLD_STEP] ? $::env(TOP_PORT_HOLD_STEP) : 18}]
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
        set count [expr {int(ceil(($ph_margin - $hold) / $ph_step))}]
        set allowed [expr {![string is double -strict $setup] || $setup > 1e6 ? $count : int(floor($setup / ($ph_step * 1.5)))}]
        if {$allowed < $count} {
            incr ph_short
            set count [expr {max($allowed, 0)}]
        }
        if {$count < 1} continue
        if {$iterm eq "NULL" || $iterm eq ""} continue
        lassign [[$iterm getInst] getLocation] x y
        for {set k 0} {$k < $count} {incr k} {
            set name [format "port_hold_%d" $ph_added]
            set inst [odb::dbInst_create $block $ph_master $name]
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
    puts [format "port hold: round %d, %d endpoints from input ports or at scan inputs, %d buffers" $round $round_ends $round_added]
    if {!$round_added} break
}
global_connect
estimate_parasitics -placement
puts [format "port hold: %d buffers (%s); %d endpoints held short by their setup slack" \
    $ph_added [$ph_master getName] $ph_short]

# tree balance at the top
# With the tree builder's latency balancing on, the ungated registers and every shallow gated
# branch were padded to the deepest gated branch (run 34: 238 delay buffers, 293 ps on the worst
# path, register mean 1,045 ps); with it off (-no_insertion_delay) the gates and the ungated
# registers share one tree, and the ungated registers come about 200 ps before the gated ones.
# Here every group of registers (the registers below one clock gate, or the ungated registers on
# one net of the tree) is brought to a common target, the TOP_TREE_TARGET_PCT percentile of the
# group means weighted by register count: an early group takes delay buffers ahead of it, and a
# late gate may move its clock pin one level up the tree in each round, at most TOP_TREE_HOPS levels
# (default none: on trial c6 one such move put 192 ps of wire between a gate and the net it moved to).
# The step is 24 ps, the delay of a BUFx4 with one load that c6 read.
set block [ord::get_db_block]
set step_master BUFx4_ASAP7_75t_L
set step_delay 24e-12
set tolerance 9e-12
set target_pct [expr {[env_var_exists_and_non_empty TOP_TREE_TARGET_PCT] ? $::env(TOP_TREE_TARGET_PCT) : 80}]
set max_hops [expr {[env_var_exists_and_non_empty TOP_TREE_HOPS] ? $::env(TOP_TREE_HOPS) : 0}]
# With TOP_TREE_LAUNCH_ROOM = 1 an early group takes no more delay than the setup slack of the paths
# that its registers launch allows (the worst slack through their outputs, in the round's timing):
# on run 36, routed, the worst setup path at SS (-638.5 ps) was launched by u_return's centre group
# 180 ps late through seven of this step's buffers.
set launch_room [env_var_equals TOP_TREE_LAUNCH_ROOM 1]

proc tb_is_register {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match SDF* $master] || [string match DFF* $master]}]
}

proc tb_arrival {inst} {
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/CLK] vertices] 0] rise]
    if {[dict exists $arrival clk slow]} { return [dict get $arrival clk slow] }
    return ""
}

# registers below a net through buffers, not through gates
proc tb_registers_below {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[tb_is_register $inst]} {
                lappend found $inst
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# groups: {kind handle registers}; kind gate: handle is the gate; kind leaf: handle is the net
proc tb_groups {block} {
    set groups {}
    set port_net [[$block findBTerm clk] getNet]
    set nets [list $port_net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        set direct {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[tb_is_register $inst]} {
                lappend direct $inst
            } elseif {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                if {[string match *u_ram_clock_gate* [$inst getName]]} continue
                set registers [tb_registers_below [[$inst findITerm GCLK] getNet]]
                if {[llength $registers]} { lappend groups [list gate $inst $registers] }
            }
        }
        if {[llength $direct]} { lappend groups [list leaf $net $direct] }
    }
    return $groups
}

# A buffer between the loads (instance terminals on one net) and that net, placed at the loads'
# centre and legalized with the tree's other buffers. insert_buffer updated the clock network and
# the parasitics on every call, which took about a second each at the top.
proc tb_insert {block master loads name} {
    set old_net [[lindex $loads 0] getNet]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set xs 0
    set ys 0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        incr xs $x
        incr ys $y
    }
    $inst setLocation [expr {$xs / [llength $loads]}] [expr {$ys / [llength $loads]}]
    $inst setPlacementStatus PLACED
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$inst findITerm A] connect $old_net
    [$inst findITerm Y] connect $net
    return $inst
}

# worst setup slack through the registers' outputs, in seconds; "" where none is constrained
proc tb_launch_room {registers} {
    set room ""
    foreach inst $registers {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
            if {![string is double -strict $slack]} continue
            set slack [expr {$slack * 1e-12}]
            if {$room eq "" || $slack < $room} { set room $slack }
        }
    }
    return $room
}

proc tb_mean {registers} {
    set sum 0.0
    set count 0
    foreach inst $registers {
        set arrival [tb_arrival $inst]
        if {$arrival eq ""} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    return [expr {$count ? $sum / $count : ""}]
}

proc tb_weighted_pct {rows pct} {
    set rows [lsort -real -index 0 $rows]
    set total 0
    foreach row $rows { incr total [lindex $row 1] }
    set limit [expr {$total * $pct / 100.0}]
    set run 0
    foreach row $rows {
        incr run [lindex $row 1]
        if {$run >= $limit} { return [lindex $row 0] }
    }
    return [lindex $rows end 0]
}

set added 0
set hops 0
set hopped [dict create]
for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set groups [tb_groups $block]
    set rows {}
    set measured {}
    foreach group $groups {
        lassign $group kind handle registers
        set mean [tb_mean $registers]
        if {$mean eq ""} continue
        lappend rows [list $mean [llength $registers]]
        lappend measured [list $kind $handle $registers $mean]
    }
    set target [tb_weighted_pct $rows $target_pct]
    set round_added 0
    set round_hops 0
    # each early group's launch room, read before this round's buffers change the timing
    set rooms [dict create]
    set limited 0
    set withheld 0
    if {$launch_room} {
        foreach group $measured {
            lassign $group kind handle registers mean
            if {$mean < $target - $tolerance} { dict set rooms $handle [tb_launch_room $registers] }
        }
    }
    foreach group $measured {
        lassign $group kind handle registers mean
        if {$mean < $target - $tolerance} {
            set steps [expr {int(round(($target - $mean) / $step_delay))}]
            if {[dict exists $rooms $handle] && [dict get $rooms $handle] ne ""} {
                set allowed [expr {max(0, int(floor([dict get $rooms $handle] / $step_delay)))}]
                if {$allowed < $steps} {
                    incr limited
                    incr withheld [expr {$steps - $allowed}]
                    set steps $allowed
                }
            }
            if {$steps < 1} continue
            # Each buffer goes between the loads and the buffer before it; the last one, next to a
            # leaf's registers, drives them all.
            if {$kind eq "gate"} {
                set loads [list [$handle findITerm CLK]]
            } else {
                set loads [lmap inst $registers { $inst findITerm CLK }]
            }
            for {set step 0} {$step < $steps} {incr step} {
                set last [expr {$step == $steps - 1}]
                set cell [expr {$last && $kind eq "leaf" && [llength $registers] > 6 ? "BUFx8_ASAP7_75t_L" : $step_master}]
                tb_insert $block $cell $loads [format "tree_delay_%d" $added]
                incr added
                incr round_added
            }
        } elseif {$kind eq "gate" && $mean > $target + $tolerance + 10e-12} {
            set name [$handle getName]
            if {$max_hops < 1 || ([dict exists $hopped $name] && [dict get $hopped $name] >= $max_hops)} continue
            set clock_pin [$handle findITerm CLK]
            set driver [[$clock_pin getNet] getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
            set upper [[[$driver getInst] findITerm A] getNet]
            set upper_driver [$upper getFirstOutput]
            if {$upper_driver eq "NULL" || ![string match BUF* [[[$upper_driver getInst] getMaster] getName]]} continue
            set lower [$clock_pin getNet]
            $clock_pin disconnect
            $clock_pin connect $upper
            # a buffer left without loads goes, with its net
            set loaded 0
            foreach iterm [$lower getITerms] { if {[$iterm isInputSignal]} { set loaded 1 } }
            if {!$loaded} {
                set spare [$driver getInst]
                [$spare findITerm A] disconnect
                [$spare findITerm Y] disconnect
                odb::dbInst_destroy $spare
                odb::dbNet_destroy $lower
            }
            dict incr hopped $name
            incr hops
            incr round_hops
        }
    }
    puts [format "tree balance: round %d, %d groups, target %.1f ps (%s%% of registers by group mean), %d delay buffers, %d gates moved up, %d groups held short by their launch room (%d steps)" \
        $round [llength $measured] [expr {$target * 1e12}] $target_pct $round_added $round_hops $limited $withheld]
}
global_connect
estimate_parasitics -placement
puts [format "tree balance: %d delay buffers, %d gate moves, register mean %.1f ps after" \
    $added $hops [mean_clock_arrival clk slow]]

set block [ord::get_db_block]
set first_core_chain 96
set core_chains 44
set register_chain 140
set chain_limit 1000

# scan flops by clock
# Synchronizer first stages stay plain flops, so they never join a chain.
proc register_names {clock} {
    set names {}
    foreach cell [all_registers -clock $clock -cells] {
        dict set names [[sta::sta_to_db_inst $cell] getName] 1
    }
    return $names
}
if {[llength [all_registers -fall_clock {clk reg_clk} -cells]]} {
    error "scan stitch: falling-edge registers found; chains take rising-edge flops only"
}
set core_names [register_names clk]
set register_names [register_names reg_clk]
set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set core [dict exists $core_names $name]
    set register [dict exists $register_names $name]
    if {$core == $register} {
        error "scan stitch: $name is clocked by [expr {$core ? "both clocks" : "neither clock"}]"
    }
    lassign [$inst getLocation] x y
    if {$core} {
        lappend core_flops [list $x $y $inst]
    } else {
        lappend register_flops [list $x $y $inst]
    }
}

# Orders flops north to south, one row at a time, alternating direction.
proc serpentine {flops} {
    set order {}
    set rows [dict create]
    foreach flop $flops {
        dict lappend rows [lindex $flop 1] $flop
    }
    set eastward 1
    foreach y [lsort -integer -decreasing [dict keys $rows]] {
        set row [lsort -integer -index 0 [dict get $rows $y]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        lappend order {*}[lmap flop $row { lindex $flop 2 }]
        set eastward [expr {!$eastward}]
    }
    return $order
}

# chain order
# The clk chains take equal stripes of the die from west to east, each run from the north
# edge, where scan_in enters, to the south edge, where scan_out leaves.
set chains [dict create]
set core_flops [lsort -integer -index 0 $core_flops]
set count [llength $core_flops]
for {set index 0} {$index < $core_chains} {incr index} {
    set stripe [lrange $core_flops [expr {$index * $count / $core_chains}] [expr {($index + 1) * $count / $core_chains - 1}]]
    dict set chains [expr {$first_core_chain + $index}] [serpentine $stripe]
}
dict set chains $register_chain [serpentine $register_flops]
dict for {chain flops} $chains {
    if {[llength $flops] > $chain_limit || ![llength $flops]} {
        error "scan stitch: chain $chain has [llength $flops] flops (1 to $chain_limit allowed)"
    }
}

# The net that a chain starts from: behind the input port's buffer. A scan input that the RTL
# leaves unread gets no buffer from the flow's port buffering, so it gets one here, at the core
# edge beside its pin (signoff's port_buffers check failed on scan_in[140], the register-port
# chain's input, on runs 36 and 41).
proc chain_start {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            foreach iterm [$buffer getITerms] {
                if {[$iterm isOutputSignal]} { return [$iterm getNet] }
            }
        }
    }
    if {[llength $loads]} {
        return $net
    }
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set name [string map {[ _ ] {}} $port]
    set buffer [odb::dbInst_create $block $master ${name}_port_buffer]
    set out [odb::dbNet_create $block ${name}_buffered]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    set core [$block getCoreArea]
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::report "Scan stitch: $port had no buffer, [$buffer getName] added at its pin"
    return $out
}

source [file join [file dirname [info script]] scan_ports.tcl]

# Moves a scan pin along the north or south edge to the free track of its layer nearest to x,
# with the port buffer on its net.
proc move_edge_pin {port x edge} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set bterm [$block findBTerm $port]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [$box getDX]
    set height [$box getDY]
    set old_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pitch [$layer getPitch]
    set edge_y [expr {$edge eq "north" ? [$die yMax] - $height : [$die yMin]}]
    set taken {}
    foreach other [$block getBTerms] {
        if {$other eq $bterm} continue
        foreach other_pin [$other getBPins] {
            foreach other_box [$other_pin getBoxes] {
                if {[$other_box yMin] == $edge_y && [[$other_box getTechLayer] getName] eq [$layer getName]} {
                    lappend taken [list [expr {[$other_box xMin] - $pitch}] [expr {[$other_box xMax] + $pitch}]]
                }
            }
        }
    }
    set steps [expr {round(double($x - $old_x) / $pitch)}]
    for {set offset 0} {$offset < 2000} {incr offset} {
        foreach sign {1 -1} {
            set centre [expr {$old_x + ($steps + $sign * $offset) * $pitch}]
            set left [expr {$centre - $width / 2}]
            if {$left < [$die xMin] || $left + $width > [$die xMax]} continue
            set free 1
            foreach interval $taken {
                if {$left < [lindex $interval 1] && $left + $width > [lindex $interval 0]} {
                    set free 0
                    break
                }
            }
            if {!$free} continue
            odb::dbBPin_destroy $bpin
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $layer $left $edge_y [expr {$left + $width}] [expr {$edge_y + $height}]
            $bpin setPlacementStatus PLACED
            foreach iterm [[$bterm getNet] getITerms] {
                set buffer [$iterm getInst]
                if {![string match BUF* [[$buffer getMaster] getName]]} continue
                set buffer_x [expr {min(max($centre, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
                set buffer_y [expr {$edge eq "north" ? [$core yMax] - [[$buffer getMaster] getHeight] : [$core yMin]}]
                $buffer setLocation $buffer_x $buffer_y
            }
            return $centre
        }
    }
    error "scan stitch: no free track on the $edge edge for $port"
}

# stitch
# SDFH has only QN, so every flop inverts the chain.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set order_report [open $::env(REPORTS_DIR)/scan_order.txt w]
set tie_net [$block findNet scan_in_tie]
set stitched 0
dict for {chain flops} $chains {
    set clock [expr {$chain == $register_chain ? "reg_clk" : "clk"}]
    set previous [chain_start "scan_in\[$chain\]"]
    set position 0
    foreach flop $flops {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$flop getName]_scan_out"]
        }
        set previous [$output getNet]
        puts $order_report "$chain $position $clock [$flop getName]"
        incr position
    }
    chain_end "scan_out\[$chain\]" $previous
    # The top's chains run along the whole strips and the east end, so each pin leaves the
    # centre of its edge for the edge above its chain's first flop or below its last.
    if {$chain != $register_chain} {
        set microns [expr {double([$block getDbUnitsPerMicron])}]
        lassign [[lindex $flops 0] getLocation] x
        set placed_in [move_edge_pin "scan_in\[$chain\]" $x north]
        lassign [[lindex $flops end] getLocation] x
        set placed_out [move_edge_pin "scan_out\[$chain\]" $x south]
        puts $report "chain $chain pins at x [expr {$placed_in / $microns}] um (in) and [expr {$placed_out / $microns}] um (out)"
    }
    incr stitched [llength $flops]
    puts $report "chain $chain ($clock): [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}
close $report
close $order_report
if {$tie_net ne "NULL"} {
    remove_unused_driver $tie_net
}
utl::report "Scan stitch: $stitched flops in [dict size $chains] chains ([llength $core_flops] on clk, [llength $register_flops] on reg_clk)"

# timing ECO on a routed database
# Reads the routed database with its extracted parasitics at each corner; splits the clock nets named
# in ECO_CLOCK_SPLIT, buffers output ports that have none, resizes the cells named in ECO_RESIZE,
# delays the clock gates named in ECO_CLOCK_DELAY, repairs slew, setup and then hold;
# legalizes the new and resized cells with every other cell locked, and reroutes the nets whose pins
# moved or changed and the nets named in the last detailed route's violations (ECO_DRC_REPORT).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# cells before the repair
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
set db [ord::get_db]

# ECO_START_DB names the database whose cells must keep their places (the B0 freeze): every cell of
# it that an earlier round moved goes back to its start place and orientation, and a cell whose
# larger size no longer fits there beside the start cells takes its start size again. The start
# cells are kept out of the legalizer below, so only new cells move.
set start_cells {}
set start_rows [dict create]
# names of the start cells that settle_start_sizes took back to their start size
set ::settled_names {}
# start cells whose current footprint overlaps that of inst (rows: row y -> start cells in it)
proc footprint_overlaps {inst rows} {
    set box [$inst getBBox]
    set y [$box yMin]
    if {![dict exists $rows $y]} { return "" }
    foreach other [dict get $rows $y] {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin]} { return [$other getName] }
    }
    return ""
}
# a start cell of another size than at the start that overlaps another start cell takes its start size
proc settle_start_sizes {block start_cells rows} {
    set db [ord::get_db]
    set count 0
    dict for {name start} $start_cells {
        set inst [$block findInst $name]
        set smaster [lindex $start 0]
        if {[[$inst getMaster] getName] eq $smaster} continue
        set other [footprint_overlaps $inst $rows]
        if {$other eq ""} continue
        utl::report "ECO: $name as [[$inst getMaster] getName] overlaps $other, so $smaster again"
        $inst swapMaster [$db findMaster $smaster]
        incr count
        lappend ::settled_names $name
    }
    return $count
}
if {[env_var_exists_and_non_empty ECO_START_DB]} {
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db $::env(ECO_START_DB)
    set start_block [[$start_db getChip] getBlock]
    foreach sinst [$start_block getInsts] {
        # fill is taken out and placed again, so it is not a start cell
        if {[string match FILLER_* [$sinst getName]]} continue
        dict set start_cells [$sinst getName] [list [[$sinst getMaster] getName] [$sinst getLocation] [$sinst getOrient]]
    }
    set restored {}
    foreach name [dict keys $start_cells] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { utl::error FLW 31 "ECO: start cell $name is missing" }
        lassign [dict get $start_cells $name] smaster slocation sorient
        if {[$inst getLocation] eq $slocation && [$inst getOrient] eq $sorient} continue
        $inst setOrient $sorient
        $inst setLocation {*}$slocation
        lappend restored $inst
    }
    foreach name [dict keys $start_cells] {
        set inst [$block findInst $name]
        dict lappend start_rows [[$inst getBBox] yMin] $inst
    }
    foreach inst $restored {
        utl::report "ECO: [$inst getName] back to [lindex [dict get $start_cells [$inst getName]] 1]"
    }
    set unsized [settle_start_sizes $block $start_cells $start_rows]
    set restored [llength $restored]
    utl::report "ECO: [dict size $start_cells] start cells, $restored back in their start places, $unsized of them at their start size"
}

# nets named in the last detailed route's violations lose their wires and are routed again
set drc_nets {}
if {[env_var_exists_and_non_empty ECO_DRC_REPORT]} {
    set report [open $::env(ECO_DRC_REPORT)]
    foreach line [split [read $report] "\n"] {
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$block findNet $name]
            if {$net ne "NULL"} { dict set drc_nets $name $net }
        }
    }
    close $report
    utl::report "ECO: [dict size $drc_nets] nets named in [file tail $::env(ECO_DRC_REPORT)]"
}

# clock nets whose far loads pass the transition target are split: a second driver of the same
# cell, on the same input net, takes the loads on the far side of the first
# With ECO_REROUTE_VIOLATORS, the nets of every pin over its transition limit on the routed
# parasitics are routed again from scratch with the round's changed nets. On the B0 rounds the
# router had detoured nets of A0 cells that the first round resized and rerouted (net30113: 11.8 fF
# of wire at A0, 41.3 fF after the first round), and the repair, which judges its buffering on
# estimated wires, found nothing to insert on them.
if {[env_var_exists_and_non_empty ECO_REROUTE_VIOLATORS]} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 3
    set text [sta::redirect_string_end]
    set count 0
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} { set pin [get_pins -quiet [string map {\\ ""} $pin_name]] }
        set dbnet NULL
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} { set dbnet [$block findNet [get_full_name $net]] }
        } else {
            set bterm [$block findBTerm [string map {\\ ""} $pin_name]]
            if {$bterm ne "NULL"} { set dbnet [$bterm getNet] }
        }
        if {$dbnet eq "NULL"} { utl::error FLW 34 "ECO: no net for the slew violator $pin_name" }
        if {[$dbnet getSigType] in {POWER GROUND CLOCK}} continue
        if {![dict exists $drc_nets [$dbnet getName]]} { incr count }
        dict set drc_nets [$dbnet getName] $dbnet
    }
    utl::report "ECO: $count nets of slew violators to route again"
}

proc split_clock_net {block driver_name} {
    set db [ord::get_db]
    set driver [$block findInst $driver_name]
    if {$driver eq "NULL"} { utl::error FLW 9 "ECO: no clock driver $driver_name" }
    set input [[$driver findITerm A] getNet]
    set output [[$driver findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm] }
    }
    # the half of the loads with the larger x goes to the new driver
    set sorted [lsort -integer -index 0 $loads]
    set far [lrange $sorted [expr {[llength $sorted] / 2}] end]
    set name [$driver getName]_split
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set clone [odb::dbInst_create $block [$driver getMaster] $name]
    [$clone findITerm A] connect $input
    [$clone findITerm Y] connect $net
    set xs 0; set ys 0
    foreach pair $far {
        set iterm [lindex $pair 1]
        lassign [[$iterm getInst] getLocation] x y
        incr xs $x; incr ys $y
        $iterm disconnect
        $iterm connect $net
    }
    # halfway from the first driver to its far loads, so both halves keep about the same wire
    lassign [$driver getLocation] dx dy
    $clone setLocation [expr {($dx + $xs / [llength $far]) / 2}] [expr {($dy + $ys / [llength $far]) / 2}]
    $clone setPlacementStatus PLACED
    utl::report "ECO: clock net [$output getName] split, [llength $far] of [llength $loads] loads to $name"
    return [list $input $output $net]
}
set clock_split_nets {}
if {[env_var_exists_and_non_empty ECO_CLOCK_SPLIT]} {
    foreach driver_name $::env(ECO_CLOCK_SPLIT) {
        foreach net [split_clock_net $block $driver_name] { dict set clock_split_nets [$net getName] $net }
    }
}

# every output port that switches gets a buffer of its own
set port_master [$db findMaster $::env(ECO_PORT_BUFFER)]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    if {[string match BUF* [[[$driver getInst] getMaster] getName]] && [llength [$net getITerms]] == 1} continue
    set name [string map {[ _ ] ""} [$bterm getName]]_port_buffer
    set port_net [odb::dbNet_create $block ${name}_net]
    $bterm disconnect
    $bterm connect $port_net
    set buffer [odb::dbInst_create $block $port_master $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {min(max([$box xCenter], [$core xMin] + 1000), [$core xMax] - 2000)}] \
        [expr {min(max([$box yCenter], [$core yMin] + 1000), [$core yMax] - 1000)}]
    $buffer setPlacementStatus PLACED
    utl::report "ECO: port [$bterm getName] buffered by $name"
}
set ::port_net_names_sourced 1
source [file join [file dirname [info script]] port_net_names.tcl]
port_net_names $block

# Cells named in ECO_RESIZE (instance=master, instance names as glob patterns) take the new master
# before the repairs: on pass 10's second round, a BUFx3 repeater that the round's own slew repair
# had added (wire41369) drove 12 loads over 44 um, which the round timed without parasitics.
if {[env_var_exists_and_non_empty ECO_RESIZE]} {
    foreach entry $::env(ECO_RESIZE) {
        if {![regexp {^(.+)=(\S+)$} $entry -> pattern master_name]} { utl::error FLW 22 "ECO: cannot read ECO_RESIZE entry $entry" }
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { utl::error FLW 23 "ECO: no master $master_name" }
        set found 0
        foreach inst [$block getInsts] {
            if {![string match $pattern [$inst getName]]} continue
            utl::report "ECO: [$inst getName] resized from [[$inst getMaster] getName] to $master_name"
            $inst swapMaster $master
            incr found
        }
        if {$found == 0} { utl::error FLW 24 "ECO: no instance matches $pattern" }
    }
}

# names of new clock buffers: the first free index, since an earlier round's buffers keep theirs
proc new_clock_name {block prefix} {
    set index 0
    while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_${index}_net] ne "NULL"} {
        incr index
    }
    return ${prefix}_$index
}

# Useful skew: ECO_CLOCK_DELAY lists gate=master*count, and each clock gate whose name matches
# the glob pattern gets count buffers of that master between its output and the net that it drove,
# which clocks its registers that much later. Used where the paths into those registers miss setup
# and the paths out of them have room (runs/slice_route.rst).
set clock_delay_count 0
if {[env_var_exists_and_non_empty ECO_CLOCK_DELAY]} {
    foreach entry $::env(ECO_CLOCK_DELAY) {
        if {![regexp {^(.+)=(\S+)\*(\d+)$} $entry -> pattern master_name count]} { utl::error FLW 25 "ECO: cannot read ECO_CLOCK_DELAY entry $entry" }
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { utl::error FLW 23 "ECO: no master $master_name" }
        set gates {}
        foreach inst [$block getInsts] {
            if {[string match $pattern [$inst getName]] && [$inst findITerm GCLK] ne "NULL"} { lappend gates $inst }
        }
        if {[llength $gates] == 0} { utl::error FLW 26 "ECO: no clock gate matches $pattern" }
        foreach gate $gates {
            set out [$gate findITerm GCLK]
            lassign [$gate getLocation] gx gy
            for {set i 0} {$i < $count} {incr i} {
                set loads_net [$out getNet]
                set name [new_clock_name $block clock_delay]
                set net [odb::dbNet_create $block ${name}_net]
                $net setSigType CLOCK
                set buffer [odb::dbInst_create $block $master $name]
                $out disconnect
                $out connect $net
                [$buffer findITerm A] connect $net
                [$buffer findITerm Y] connect $loads_net
                $buffer setLocation $gx $gy
                $buffer setPlacementStatus PLACED
                incr clock_delay_count
            }
            utl::report "ECO: $count $master_name after [$gate getName]"
        }
    }
}
# ECO_CLOCK_ADVANCE lists gate=master: the clock gate's clock pin moves from the output of the tree
# buffer that drives it to that buffer's input, through one new buffer of the given master (none:
# straight), which clocks the gate's registers earlier by the difference of the two delays. Used
# where the paths out of those registers miss setup and the paths into them have room.
if {[env_var_exists_and_non_empty ECO_CLOCK_ADVANCE]} {
    foreach entry $::env(ECO_CLOCK_ADVANCE) {
        if {![regexp {^(.+)=(\S+)$} $entry -> pattern master_name]} { utl::error FLW 29 "ECO: cannot read ECO_CLOCK_ADVANCE entry $entry" }
        set master [$db findMaster $master_name]
        if {$master eq "NULL" && $master_name ne "none"} { utl::error FLW 23 "ECO: no master $master_name" }
        set gates {}
        foreach inst [$block getInsts] {
            if {[string match $pattern [$inst getName]] && [$inst findITerm GCLK] ne "NULL"} { lappend gates $inst }
        }
        if {[llength $gates] == 0} { utl::error FLW 26 "ECO: no clock gate matches $pattern" }
        foreach gate $gates {
            set pin [$gate findITerm CLK]
            set driver ""
            foreach iterm [[$pin getNet] getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || [$driver findITerm A] eq "NULL"} { utl::error FLW 30 "ECO: the clock of [$gate getName] has no buffer to pass" }
            if {$master_name eq "none"} {
                $pin disconnect
                $pin connect [[$driver findITerm A] getNet]
                incr clock_delay_count
                utl::report "ECO: [$gate getName] clocked ahead of [$driver getName]"
                continue
            }
            set name [new_clock_name $block clock_advance]
            set net [odb::dbNet_create $block ${name}_net]
            $net setSigType CLOCK
            set buffer [odb::dbInst_create $block $master $name]
            [$buffer findITerm A] connect [[$driver findITerm A] getNet]
            [$buffer findITerm Y] connect $net
            $pin disconnect
            $pin connect $net
            lassign [$gate getLocation] gx gy
            $buffer setLocation $gx $gy
            $buffer setPlacementStatus PLACED
            incr clock_delay_count
            utl::report "ECO: [$gate getName] clocked ahead of [$driver getName] through $master_name"
        }
    }
}

# ECO_REGISTER_DELAY lists register=master*count in the same way for single registers: the buffers
# go between the register's clock pin and its leaf net, for a port register that the tree clocks
# far ahead of the other port registers (port skew)
if {[env_var_exists_and_non_empty ECO_REGISTER_DELAY]} {
    foreach entry $::env(ECO_REGISTER_DELAY) {
        if {![regexp {^(.+)=(\S+)\*(\d+)$} $entry -> pattern master_name count]} { utl::error FLW 27 "ECO: cannot read ECO_REGISTER_DELAY entry $entry" }
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { utl::error FLW 23 "ECO: no master $master_name" }
        set registers {}
        foreach inst [$block getInsts] {
            if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} { lappend registers $inst }
        }
        if {[llength $registers] == 0} { utl::error FLW 28 "ECO: no register matches $pattern" }
        foreach register $registers {
            set pin [$register findITerm CLK]
            lassign [$register getLocation] rx ry
            for {set i 0} {$i < $count} {incr i} {
                set leaf_net [$pin getNet]
                set name [new_clock_name $block clock_delay]
                set net [odb::dbNet_create $block ${name}_net]
                $net setSigType CLOCK
                set buffer [odb::dbInst_create $block $master $name]
                $pin disconnect
                $pin connect $net
                [$buffer findITerm A] connect $leaf_net
                [$buffer findITerm Y] connect $net
                $buffer setLocation $rx $ry
                $buffer setPlacementStatus PLACED
                incr clock_delay_count
            }
            utl::report "ECO: $count $master_name before the clock pin of [$register getName]"
        }
    }
}
global_connect
if {$clock_delay_count > 0} {
    # new nets carry no parasitics until they are routed
    utl::report "ECO: after the clock delays (new nets without parasitics)"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
# ECO_SETUP_MOVES keeps the setup repair to moves that the extracted parasitics still time: a
# resized cell keeps its nets' SPEF, while a swapped pin, a clone or a new buffer leaves a net that
# the resizer times without wire (EST-0027)
if {[env_var_exists_and_non_empty ECO_SETUP_MOVES]} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence $::env(ECO_SETUP_MOVES) \
        -skip_pin_swap -skip_gate_cloning -skip_buffering -verbose
} else {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "sizeup,swap,buffer" -verbose
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# With ECO_START_DB, a start cell that the repairs sized up keeps its place: where the larger cell
# overlaps another start cell, it takes its start size again.
if {[dict size $start_cells] > 0} {
    set ::settled_names {}
    set reverted [settle_start_sizes $block $start_cells $start_rows]
    utl::report "ECO: $reverted resized start cells take their start size again"
    # With ECO_SETTLE_REPAIR, the repair runs once more with those cells kept at their start size
    # (dont_touch), so that their nets are buffered instead: on the third B0 round, a start buffer
    # whose larger size did not fit (place30114) was left driving 43.9 fF at 192 ps.
    if {[env_var_exists_and_non_empty ECO_SETTLE_REPAIR] && $reverted > 0} {
        foreach name $::settled_names {
            utl::report "ECO: $name kept at its start size for the second repair"
            set_dont_touch [get_cells $name]
        }
        repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
        if {[env_var_exists_and_non_empty ECO_SETUP_MOVES]} {
            repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence $::env(ECO_SETUP_MOVES) \
                -skip_pin_swap -skip_gate_cloning -skip_buffering -verbose
        } else {
            repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "sizeup,swap,buffer" -verbose
        }
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
        foreach name $::settled_names { unset_dont_touch [get_cells $name] }
        set ::settled_names {}
        set again [settle_start_sizes $block $start_cells $start_rows]
        utl::report "ECO: after the second repair, $again resized start cells take their start size again"
    }
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1

    # cells added since the start, against the stepping's limit (ECO_ADDED_LIMIT_PCT of the start
    # cells), checked before the route
    set added 0
    foreach inst [$block getInsts] {
        if {![dict exists $start_cells [$inst getName]]} { incr added }
    }
    set share [expr {100.0 * $added / [dict size $start_cells]}]
    utl::report [format "ECO: %d cells added since the start, %.2f%% of %d start cells" $added $share [dict size $start_cells]]
    if {[env_var_exists_and_non_empty ECO_ADDED_LIMIT_PCT] && $share >= $::env(ECO_ADDED_LIMIT_PCT)} {
        utl::error FLW 32 "ECO: $added added cells reach the limit of $::env(ECO_ADDED_LIMIT_PCT)% of the start cells"
    }

    # New cells only fill free sites between locked start cells, so they get no padding. The
    # legalizer keeps a placed cell where it is, so an earlier round's cell under a start cell that
    # went back to its place is put into the nearest free gap of its own or a nearby row here.
    set_placement_padding -global -left 0 -right 0
    set under {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[footprint_overlaps $inst $start_rows] ne ""} { lappend under $inst }
    }
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {[lsearch -exact $under $inst] >= 0 || [$inst getPlacementStatus] eq "NONE"} continue
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set rows [lsort -integer -index 0 [lmap row [$block getRows] {
        list [lindex [$row getOrigin] 1] [lindex [$row getOrigin] 0] [$row getOrient] \
            [[$row getSite] getWidth] [$row getSiteCount]
    }]]
    foreach inst $under {
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        set best {}
        foreach row $rows {
            lassign $row row_y row_x orient site_width site_count
            if {abs($row_y - $y) > 20 * [[$inst getMaster] getHeight]} continue
            set row_end [expr {$row_x + $site_width * $site_count}]
            set edges [lsort -integer -index 0 [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]]
            set gap_start $row_x
            foreach edge [concat $edges [list [list $row_end $row_end]]] {
                lassign $edge lo hi
                set lo [expr {min($lo, $row_end)}]
                if {$lo - $gap_start >= $width} {
                    set first [expr {$row_x + (($gap_start - $row_x + $site_width - 1) / $site_width) * $site_width}]
                    set last [expr {$row_x + (($lo - $width - $row_x) / $site_width) * $site_width}]
                    if {$first <= $last} {
                        set cx [expr {min(max($x, $first), $last)}]
                        set cx [expr {$row_x + (($cx - $row_x) / $site_width) * $site_width}]
                        set cost [expr {abs($cx - $x) + abs($row_y - $y)}]
                        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $cx $row_y $orient] }
                    }
                }
                set gap_start [expr {max($gap_start, $hi)}]
            }
        }
        if {$best eq ""} { utl::error FLW 33 "ECO: no free gap near [$inst getName]" }
        lassign $best cost cx cy orient
        $inst setOrient $orient
        $inst setLocation $cx $cy
        dict lappend taken $cy [list $cx [expr {$cx + $width}]]
        utl::report "ECO: [$inst getName] lay under a start cell, placed at $cx $cy"
    }
    utl::report "ECO: [llength $under] added cells lay under start cells"
}

# only new and resized cells move; with ECO_START_DB no start cell moves
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
        continue
    }
    set old_master [expr {[dict exists $before $name] ? [lindex [dict get $before $name] 0] : ""}]
    set new_master [[$inst getMaster] getName]
    if {[env_var_exists_and_non_empty ECO_KEEP_SWAPPED_WIRES]} {
        regsub {_ASAP7_75t_(L|R|SL)$} $old_master {} old_master
        regsub {_ASAP7_75t_(L|R|SL)$} $new_master {} new_master
    }
    if {$old_master ne "" && $old_master eq $new_master} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Cells named in ECO_NUDGE move 0.216 um west before the route: on slice pass 9 the router stopped
# in its third iteration with DRT-1231 on the scan-enable pin of one flop beside the ECO's new
# cells (u_load_path.extract_data[4]), and routed to the end with that flop moved so. A moved cell
# counts as changed below, so its nets are routed again.
if {[env_var_exists_and_non_empty ECO_NUDGE]} {
    set nudged {}
    foreach name [split $::env(ECO_NUDGE)] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::warn FLW 10 "ECO: no instance $name to move"
            continue
        }
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x - round(0.216 * [$block getDbUnitsPerMicron])}] $y
        lappend nudged $inst
    }
    detailed_placement
    check_placement -verbose
    foreach inst $nudged {
        utl::report "ECO: [$inst getName] moved to [$inst getLocation]"
    }
}

# nets of the changed cells
set changed_nets {}
set changed 0
# With ECO_KEEP_SWAPPED_WIRES, a cell that only changed threshold voltage in place keeps its wires:
# the L, R and SL masters of a cell have the same pins. On pass 11's first round, 720 such swaps
# among 1,734 changed cells sent their nets to the router, which detoured neighbouring nets
# (one net's wire capacitance rose from 21 to 37 fF, 286 ps of slew).
set vt_swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    if {[env_var_exists_and_non_empty ECO_KEEP_SWAPPED_WIRES] && [dict exists $before $name]} {
        lassign [dict get $before $name] old_master old_location
        regsub {_ASAP7_75t_(L|R|SL)$} $old_master {} old_base
        regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} new_base
        if {$old_base eq $new_base && $old_location eq [$inst getLocation]} {
            incr vt_swapped
            continue
        }
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed_nets [$net getName] $net
        }
    }
}
set removed 0
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} { incr removed }
}
utl::report "ECO: $changed cells new, resized or moved, $vt_swapped swapped in place, $removed removed, [dict size $changed_nets] nets to reroute"

set changed_nets [dict merge $changed_nets $drc_nets $clock_split_nets]
utl::report "ECO: [dict size $changed_nets] nets rerouted in all"
foreach net [dict values $changed_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/5_4_route_eco_repaired.odb
# The route can stop with DRT-1231 on a pin of a cell that the repair did not touch (pass 9: a
# flop's scan enable; pass 10: a scan enable, then a scan input of another flop once the first had
# moved). The stage then stops and names the cell for ECO_NUDGE. Moving the cell and routing again
# in the same session was tried on pass 10: the router started over on every net (37,090
# violations after its first iteration) and stayed at 629 for 16 iterations.
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1} message]
set text [utl::teeStringEnd]
if {$failed} {
    if {[regexp {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $text -> name]} {
        utl::error FLW 21 "ECO: the route stopped on DRT-1231 at $name; add it to ECO_NUDGE and run the stage again"
    }
    error $message
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

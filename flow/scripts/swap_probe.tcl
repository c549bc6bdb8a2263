# Probe for a threshold-voltage swap round on a finished slice database (no database is written).
# Reads 6_final.odb with the functional constraints and its extracted parasitics at each corner,
# reports setup at the slow corner and hold at the fast one, then tries SLVT swaps in place on the
# data cells of the worst setup paths, one at a time, and keeps a swap only if the worst setup slack
# rises and the worst hold slack stays at or above SWAP_PROBE_HOLD_FLOOR (ps), or no lower than it
# was where it was below that already. The list that it
# keeps is printed in the form that swap_eco.tcl reads (ECO_SWAP). SWAP_PROBE_GOAL (ps) ends the
# search once the worst setup slack reaches it; SWAP_PROBE_PATHS is how many of the worst paths
# give candidates each step.
source $::env(SCRIPTS_DIR)/load.tcl
# SWAP_PROBE_STAGE names another saved stage; without its SPEF the wires are estimated from placement
set stage [expr {[env_var_exists_and_non_empty SWAP_PROBE_STAGE] ? $::env(SWAP_PROBE_STAGE) : "6_final"}]
load_design $stage.odb [expr {$stage eq "6_final" ? "6_1_fill.sdc" : "$stage.sdc"}]
set ::clock_tree_built 1
read_sdc $::env(SWAP_PROBE_SDC)
set extracted [file exists $::env(RESULTS_DIR)/$stage.spef]
if {$extracted} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef
    }
} else {
    if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} { source $::env(LAYER_PARASITICS_FILE) }
    estimate_parasitics -placement
    utl::warn FLW 35 "PROBE: no $stage.spef, wires estimated from placement"
}
set_propagated_clock [all_clocks]

set goal $::env(SWAP_PROBE_GOAL)
set hold_floor $::env(SWAP_PROBE_HOLD_FLOOR)
set path_count $::env(SWAP_PROBE_PATHS)
set clock_too [expr {[env_var_exists_and_non_empty SWAP_PROBE_CLOCK] && $::env(SWAP_PROBE_CLOCK)}]
set db [ord::get_db]
set block [ord::get_db_block]

# An extracted net keeps its parasitics through a swap in place, and a swap undone gives the slack
# before it again; estimated nets are estimated again after each swap, which does not, so the
# whole design is estimated again before each reading.
proc setup_slack {} {
    if {!$::extracted} { estimate_parasitics -placement }
    return [sta::worst_slack -corner slow -max]
}
proc hold_slack {} { return [sta::worst_slack -corner fast -min] }
proc ps {value} { return [format %.2f [expr {$value}]] }

utl::report "PROBE start: setup [ps [setup_slack]] ps at slow, hold [ps [hold_slack]] ps at fast"
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 2

# SLVT twin of a master, or "" when the cell is SLVT already or has none
proc slvt_twin {master_name} {
    if {![regexp {^(.+)_ASAP7_75t_(L|R)$} $master_name -> base]} { return "" }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL"} { return "" }
    return [$twin getName]
}

# data cells of the worst setup paths at the slow corner: the pins from the launching register
# (or SRAM) on, registers aside; the clock network ahead of it is left alone
proc candidates {count} {
    set block [ord::get_db_block]
    set names {}
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count $count] {
        set launched 0
        # the path lists its pins from the endpoint back
        foreach pin [lreverse [[$path_end path] pins]] {
            # a data input port starts a path without a clock network ahead of it; a clock port
            # starts the launching register's clock network
            if {[$pin is_top_level_port]} {
                if {![sta::is_clock_src $pin]} { set launched 1 }
                continue
            }
            set odb_inst [sta::sta_to_db_inst [$pin instance]]
            if {$odb_inst eq "NULL"} { utl::error FLW 34 "PROBE: no instance [get_full_name [$pin instance]] on a timing path" }
            set name [$odb_inst getName]
            set master [[$odb_inst getMaster] getName]
            if {!$launched} {
                if {[regexp {^(DFF|SDF|DHL|DLL|fakeram)} $master] && [$pin is_driver]} { set launched 1; continue }
                # SWAP_PROBE_CLOCK=1 also tries the launching clock branch's buffers and gates; the
                # global slack readings then judge the capture side of every register that they clock
                if {!$::clock_too || [regexp {^(DFF|SDF|DHL|DLL|fakeram)} $master]} { continue }
                if {[lsearch -exact $names $name] < 0} { lappend names $name }
                continue
            }
            # registers stay: a faster clock-to-output would also take hold from their scan paths,
            # which the functional constraints do not time
            if {[regexp {^(DFF|SDF|DHL|DLL|ICG|fakeram)} $master]} { continue }
            if {[lsearch -exact $names $name] < 0} { lappend names $name }
        }
    }
    return $names
}

set kept {}
set tried [dict create]
set setup [setup_slack]
set hold [hold_slack]
while {$setup < $goal} {
    set best ""
    set best_setup $setup
    set names [candidates $path_count]
    utl::report "PROBE step: [llength $names] data cells on the worst $path_count paths"
    foreach name $names {
        if {[dict exists $tried $name]} { continue }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { continue }
        set old [[$inst getMaster] getName]
        set twin [slvt_twin $old]
        dict set tried $name 1
        if {$twin eq ""} { continue }
        $inst swapMaster [$db findMaster $twin]
        set trial_setup [setup_slack]
        set trial_hold [hold_slack]
        $inst swapMaster [$db findMaster $old]
        utl::report "PROBE try $name $old -> $twin: setup [ps $trial_setup], hold [ps $trial_hold]"
        if {$trial_setup > $best_setup + 0.05 && $trial_hold >= min($hold_floor, $hold)} {
            set best $name
            set best_setup $trial_setup
            set best_twin $twin
            set best_old $old
        }
    }
    if {$best eq ""} {
        utl::report "PROBE no further swap raises setup with hold at or above $hold_floor ps"
        break
    }
    [$block findInst $best] swapMaster [$db findMaster $best_twin]
    lappend kept "$best=$best_twin"
    set setup [setup_slack]
    set hold [hold_slack]
    utl::report "PROBE keep $best $best_old -> $best_twin: setup [ps $setup], hold [ps $hold]"
    # a kept swap changes the worst paths, so their cells are candidates again
    set tried [dict create]
    foreach entry $kept { dict set tried [lindex [split $entry =] 0] 1 }
}

utl::report "PROBE end: setup [ps [setup_slack]] ps at slow, hold [ps [hold_slack]] ps at fast, [llength $kept] swaps"
utl::report "PROBE ECO_SWAP=[join $kept { }]"
report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap} -digits 2
report_checks -path_delay min -corner fast -group_path_count 1 -digits 2
report_tns -digits 2

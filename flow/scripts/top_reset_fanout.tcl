# core reset fanout by region, ahead of design repair
# The core reset's synchronizer output drives about 95 pins over the whole die: the port flops
# and units' registered copies at both ends, the writeback's head groups along the south strip
# and the slices. As one net, design repair buffered it along one Steiner tree, and the east
# end's pins sat about 825 ps down its shared trunk (run 41, placed: -259.2 ps
# into the L1 request head, -187.3 ps into l1_req_valid, -118.3 ps at the west end's registers).
# Here the pins of each far group of units hang from a buffer of their own at their centre, so
# that each group's branch is a two-pin net that repair buffers on a straight line.
set rf_block [ord::get_db_block]
set rf_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set rf_groups {
    east {u_l1_request u_return u_outstanding}
    west {u_register_port u_registers}
    south {u_writeback u_store_data}
}
set rf_source [$rf_block findInst {u_reset/u_core_clk/sync_out$_DFF_P_}]
if {$rf_source eq "NULL"} {
    error "reset fanout: no core reset synchronizer output u_reset/u_core_clk/sync_out"
}
# the nets of the reset tree: the synchronizer's output and the inverters and buffers after it
set rf_nets {}
foreach iterm [$rf_source getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend rf_nets [$iterm getNet] }
}
set rf_seen [dict create]
set rf_inserted 0
while {[llength $rf_nets]} {
    set rf_nets [lassign $rf_nets net]
    if {[dict exists $rf_seen [$net getId]]} continue
    dict set rf_seen [$net getId] 1
    set by_group [dict create]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        # a pin inside a far group's unit hangs from its group's buffer, whatever the cell; other
        # inverters and buffers are followed to their own pins
        set unit [lindex [split [$inst getName] /] 0]
        set in_group 0
        dict for {group units} $rf_groups {
            if {[lsearch -exact $units $unit] >= 0} {
                dict lappend by_group $group $iterm
                set in_group 1
            }
        }
        if {!$in_group && ([string match BUF* $master] || [string match INV* $master])} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend rf_nets [$out getNet] }
            }
        }
    }
    dict for {group loads} $by_group {
        set name [format "reset_fanout_%s_%d" $group $rf_inserted]
        set inst [odb::dbInst_create $rf_block $rf_master $name]
        set branch [odb::dbNet_create $rf_block ${name}_net]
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
            $iterm connect $branch
        }
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $branch
        incr rf_inserted
        utl::report [format "reset fanout: %s, %d pins of net %s behind %s at (%.1f, %.1f) um" \
            $group [llength $loads] [$net getName] $name \
            [expr {$xs / [llength $loads] / double([$rf_block getDbUnitsPerMicron])}] \
            [expr {$ys / [llength $loads] / double([$rf_block getDbUnitsPerMicron])}]]
    }
}
if {$rf_inserted == 0} {
    error "reset fanout: the core reset tree reaches none of the far groups"
}
global_connect
utl::report "reset fanout: $rf_inserted group buffers on [dict size $rf_seen] nets"

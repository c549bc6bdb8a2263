# scan order of a stitched database
# Follows each chain from its scan_in port through buffers and inverters to the next SI pin, and
# from each flop's QN on, until the chain reaches its scan_out port. A chain that ends anywhere
# else stops the script.
read_db $::env(SCAN_ORDER_DB)
set block [ord::get_db_block]
set out [open $::env(SCAN_ORDER_FILE) w]
puts $out "# scan order of [file tail $::env(SCAN_ORDER_DB)] ([$block getName]), written by flow/scripts/write_scan_order.tcl"
puts $out "# chain position flop (or block and its chain)"

proc next_stops {net} {
    set stops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            lappend stops [list flop $inst]
        } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
            lappend stops [list block [list $inst $index]]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { lappend stops {*}[next_stops $output] }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend stops [list port [$bterm getName]]
        }
    }
    return $stops
}

set chains 0
set flops 0
set block_chains 0
set inputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} { lappend inputs [list $chain $bterm] }
}
foreach entry [lsort -integer -index 0 $inputs] {
    lassign $entry chain bterm
    set net [$bterm getNet]
    set position 0
    while 1 {
        set stops [next_stops $net]
        if {[llength $stops] != 1} {
            utl::error FLW 21 "scan order: chain $chain has [llength $stops] successors after position $position"
        }
        lassign [lindex $stops 0] kind object
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                utl::error FLW 22 "scan order: chain $chain ends on $object"
            }
            break
        }
        if {$kind eq "block"} {
            # a hardened block's own chain, listed in the block's scan order
            lassign $object macro index
            incr block_chains
            puts $out "$chain $position [$macro getName] chain $index"
            set net [[$macro findITerm "scan_out\[$index\]"] getNet]
        } else {
            puts $out "$chain $position [$object getName]"
            set net [[$object findITerm QN] getNet]
        }
        incr position
    }
    incr chains
    incr flops $position
}
close $out
utl::report "scan order: $chains chains, [expr {$flops - $block_chains}] flops and $block_chains block chains"

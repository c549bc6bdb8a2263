set block [ord::get_db_block]
set chains [llength [get_ports {scan_in[*]}]]

# scan flops by location
set flops {}
foreach flop [get_cells -filter "ref_name =~ SDFH*" *] {
    lappend flops [list {*}[[sta::sta_to_db_inst $flop] getLocation] $flop]
}
set flops [lsort -integer -index 0 $flops]

# chain order
# Each chain takes one of the equal stripes from west to east. It runs north up the west half of
# its stripe and back south down the east half, so that both ends lie near the scan pins on the
# south edge.
set order {}
set count [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
    set stripe [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set north [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
    lappend order [lmap flop [concat $north $south] { lindex $flop 2 }]
}

source [file join [file dirname [info script]] scan_ports.tcl]

# stitch
# SDFH has only QN, so every flop inverts the chain.
set tie_net [$block findNet scan_in_tie]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [lindex $order $chain]
    set previous [sta::find_net [[[$block findBTerm "scan_in\[$chain\]"] getNet] getName]]
    foreach flop $flops {
        set scan_input [$flop find_pin SI]
        disconnect_pin [$scan_input net] $scan_input
        connect_pin $previous $scan_input
        set previous [[$flop find_pin QN] net]
    }
    # the port keeps the buffer that port buffering gave it
    chain_end "scan_out\[$chain\]" [$block findNet [get_full_name $previous]]
    puts $report "chain $chain: [llength $flops] flops, [get_full_name [lindex $flops 0]] to [get_full_name [lindex $flops end]]"
}
close $report
remove_unused_driver $tie_net
puts "scan stitch: $count flops in $chains chains"

# Removes a tie or buffer whose output net has no load left, and the drivers behind it.
proc remove_unused_driver {net} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        set driver [$iterm getInst]
    }
    if {[llength [$net getBTerms]] || $driver eq "" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} return
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs { remove_unused_driver $input }
}

# Joins a chain's last flop to the output port, through the buffer that drives the port where
# there is one, and removes the tie behind it.
proc chain_end {port net} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port] getNet]
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match BUF* [[$driver getMaster] getName]]} {
            set input [$driver findITerm A]
            set old_net [$input getNet]
            $input disconnect
            $input connect $net
            remove_unused_driver $old_net
            return
        }
    }
    set bterm [$block findBTerm $port]
    $bterm disconnect
    $bterm connect $net
    remove_unused_driver $port_net
}

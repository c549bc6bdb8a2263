# port net names
# When a buffer goes between an output port and its driver, the port moves to a new net and the old
# net keeps its name. Where that name is the port's own (scan_out[6] on slice pass 10's timing ECO),
# the written netlist takes the old net for the port: the buffer's input and output become one net,
# a loop, and the scan-shift simulation read chain 6 as broken. Each such net is renamed
# <port>_core here. Sourced by route_eco.tcl after the port buffers; run alone (openroad -exit
# with PORT_NAMES_IN and PORT_NAMES_OUT set) it renames them in a stored database.
proc port_net_names {block} {
    set renamed 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set port_net [$bterm getNet]
        set other [$block findNet $name]
        if {$other eq "NULL" || $port_net eq "NULL" || [$other getId] == [$port_net getId]} continue
        set new [string map {[ _ ] ""} $name]_core
        $other rename $new
        utl::report "port net names: net $name, no longer the port's, renamed $new"
        incr renamed
    }
    return $renamed
}

if {[info exists ::env(PORT_NAMES_IN)] && ![info exists ::port_net_names_sourced]} {
    read_db $::env(PORT_NAMES_IN)
    set count [port_net_names [ord::get_db_block]]
    utl::report "port net names: $count nets renamed"
    write_db $::env(PORT_NAMES_OUT)
}

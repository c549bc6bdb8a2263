# clock slew repair
# The tree builder sizes its buffers for delay, and some upper branches of the slice's pass-5 tree
# reached 85 ps at their far sinks. Each clock driver whose load pins pass CLOCK_SLEW_TARGET (ps) is
# swapped for the next size of its family, which keeps its place and its net.
proc clock_drivers {block ports} {
    set drivers {}
    set nets [lmap port $ports { [$block findBTerm $port] getNet }]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^BUF} $master]} {
                set output [$inst findITerm Y]
            } elseif {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [$inst findITerm GCLK]
            } else {
                continue
            }
            lappend drivers $inst
            lappend nets [$output getNet]
        }
    }
    return $drivers
}

set block [ord::get_db_block]

# The port's net runs from the pin to the tree's root, and sign-off drives the port with a small
# buffer, so the root gets a repeater next to the pin.
set clock_ports [lsort -unique [lmap clock [all_clocks] { get_name [get_property $clock sources] }]]
foreach port $clock_ports {
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin_box xCenter], [$core xMin] + 1000), [$core xMax] - 1000) / 1000.0}]
    set y [expr {min(max([$pin_box yCenter], [$core yMin] + 1000), [$core yMax] - 1000) / 1000.0}]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets [[[$block findBTerm $port] getNet] getName]] \
        -location [list $x $y] -buffer_name ${port}_port_buffer -net_name ${port}_port_net
}

set slew_limit $::env(CLOCK_SLEW_TARGET)
set families {
    {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
    {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
}

for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set changed 0
    foreach inst [clock_drivers $block $clock_ports] {
        set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
        set net [[$inst findITerm $output] getNet]
        if {$net eq "NULL"} continue
        set worst 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
            if {$slew > $worst} { set worst $slew }
        }
        if {$worst <= $slew_limit} continue

        set master [[$inst getMaster] getName]
        foreach family $families {
            set index [lsearch -exact $family $master]
            if {$index < 0 || $index == [llength $family] - 1} continue
            replace_cell [get_cells [$inst getName]] [lindex $family [expr {$index + 1}]]
            incr changed
        }
    }
    puts "clock slew: round $round changed $changed drivers"
    if {!$changed} break
}
estimate_parasitics -placement

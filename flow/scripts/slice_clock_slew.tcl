# clock slew repair
# The tree builder sizes its buffers for delay, and some upper branches of the pass-5 tree reached
# 85 ps at their far sinks. Each clock driver whose load pins pass SLICE_CLOCK_SLEW (ps) is swapped
# for the next size of its family, which keeps its place and its net.
proc clock_drivers {block} {
    set drivers {}
    set nets [list [[$block findBTerm clk] getNet]]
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
set db [ord::get_db]

# The port's net runs from the pin to the tree's root at the slice centre, and sign-off drives the
# port with a small buffer, so the root gets a repeater next to the pin.
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_x [expr {[[$clock_pin getBBox] xCenter] / 1000.0}]
set pin_y [expr {[[$clock_pin getBBox] yMax] / 1000.0 + 1.0}]
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets [[[$block findBTerm clk] getNet] getName]] \
    -location [list $pin_x $pin_y] -buffer_name clock_port_buffer -net_name clock_port_net
set slew_limit $::env(SLICE_CLOCK_SLEW)
set families {
    {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
    {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
}

for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set swapped 0
    foreach inst [clock_drivers $block] {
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
            $inst swapMaster [$db findMaster [lindex $family [expr {$index + 1}]]]
            incr swapped
        }
    }
    puts "clock slew: round $round swapped $swapped drivers"
    if {!$swapped} break
}

set failures 0
# a miss that signoff/pending lists as slice_floorplan_NAME stays open, not failed
set open_rows {}
if {[file exists signoff/pending]} {
    foreach line [split [read [open signoff/pending]] "\n"] {
        lappend open_rows [lindex $line 0]
    }
}

proc result {name pass detail} {
    upvar #0 failures failures open_rows open_rows open_items open_items
    if {$pass} {
        set verdict PASS
    } elseif {[lsearch -exact $open_rows slice_floorplan_$name] >= 0} {
        set verdict OPEN
        incr open_items
    } else {
        set verdict FAIL
        incr failures
    }
    puts [format "%-4s %-16s %s" $verdict $name $detail]
}

set open_items 0
read_db $::env(SLICE_PLACED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc utilization {block} {
    set dbu [$block getDbUnitsPerMicron]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}} {
            set cells [expr {$cells + $area}]
        }
    }
    set core [$block getCoreArea]
    return [expr {100 * $cells / ([$core dx] * [$core dy] / double($dbu * $dbu) - $macros)}]
}

# flow settings
set config [read [open $::env(SLICE_CONFIG)]]
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y SLICE_PIN_EDGE_BAND} {
    set setting($name) ""
    regexp -line "^export $name\\s*=\\s*(\\S+)" $config -> setting($name)
}
set slice_layers {M1 M2 M3 M4 M5}
result routing_layers [expr {$setting(MIN_ROUTING_LAYER) in $slice_layers && $setting(MAX_ROUTING_LAYER) eq "M5"}] \
    "$setting(MIN_ROUTING_LAYER) to $setting(MAX_ROUTING_LAYER) (within M1 to M5, top M5)"
set high_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] ni $slice_layers} { incr high_shapes }
        }
    }
}
result supply_layers [expr {$high_shapes == 0}] "$high_shapes supply shapes above M5"

# utilization
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(SLICE_FLOORPLAN_DB)
set floorplan_block [[$floorplan_db getChip] getBlock]
set floorplan_utilization [utilization $floorplan_block]
result utilization [expr {$floorplan_utilization >= 44 && $floorplan_utilization <= 48}] \
    [format "%.1f%% at floorplan (44 to 48), standard cells over the core less the SRAMs" $floorplan_utilization]
puts [format "%-21s %.1f%% after placement" "" [utilization $block]]

# SRAM columns
# Each column stands at its short end, flush with the core's north edge, with both SRAMs stacked
# SLICE_SRAM_GAP apart (from the environment, else from the configuration that SLICE_CONFIG names;
# place_macro snaps it to its grid, so within 0.048 um: 0.54 placed 0.528) and their pins (found through the clk pin) facing the lane logic.
set sram_gap ""
if {[info exists ::env(SLICE_SRAM_GAP)] && $::env(SLICE_SRAM_GAP) ne ""} {
    set sram_gap $::env(SLICE_SRAM_GAP)
} elseif {[info exists ::env(SLICE_CONFIG)] && [file exists $::env(SLICE_CONFIG)]} {
    set config [open $::env(SLICE_CONFIG)]
    regexp -line {^export\s+SLICE_SRAM_GAP\s*\??=\s*([0-9.]+)\s*$} [read $config] -> sram_gap
    close $config
}
if {$sram_gap eq ""} {
    result sram_gap 0 "no SLICE_SRAM_GAP in the environment or in the configuration named by SLICE_CONFIG"
    set sram_gap 0
}
set sram_gap_dbu [expr {round($sram_gap * $dbu)}]
foreach {pair end orient pin_side} {u_store_ram west MY east u_texel_ram east R0 west} {
    set column {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*${pair}?u_ram_*" [$inst getName]]} { lappend column $inst }
    }
    set pass [expr {[llength $column] == 2}]
    set boxes {}
    set found {}
    foreach sram $column {
        set box [$sram getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set clock_box [[$sram findITerm clk] getBBox]
        set pin_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
        set facing [expr {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin]) ? "east" : "west"}]
        lappend found "[$sram getOrient] facing $facing"
        if {[$sram getOrient] ne $orient || $facing ne $pin_side || [$sram getPlacementStatus] ni {FIRM LOCKED COVER}} { set pass 0 }
        if {$end eq "west" && [$box xMin] != [$core xMin]} { set pass 0 }
        if {$end eq "east" && [$box xMax] != [$core xMax]} { set pass 0 }
    }
    set boxes [lsort -integer -index 1 $boxes]
    if {$pass && ([lindex $boxes 1 3] != [$core yMax] || abs([lindex $boxes 1 1] - [lindex $boxes 0 3] - $sram_gap_dbu) >= round(0.048 * $dbu))} { set pass 0 }
    set between [expr {[llength $boxes] == 2 ? [format "%.3f um" [expr {([lindex $boxes 1 1] - [lindex $boxes 0 3]) / double($dbu)}]] : "none"}]
    result sram_$end $pass "$pair at the $end end: [join $found {, }], $between between them (2 SRAMs, $orient, pins facing $pin_side, stacked $sram_gap um apart within 0.048 um, flush with the north edge)"
}

# keep-outs
# No row may enter an SRAM's halo, and a density-limited band stands in front of each pin edge for
# global placement (the floorplan's blockages, which are removed before legalization).
set halo_x [expr {round($setting(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($setting(MACRO_ROWS_HALO_Y) * $dbu)}]
set intruding 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMax] + $halo_x && [$row_box xMax] > [$box xMin] - $halo_x &&
            [$row_box yMin] < [$box yMax] + $halo_y && [$row_box yMax] > [$box yMin] - $halo_y} { incr intruding }
    }
}
result halos [expr {$halo_x > 0 && $halo_y > 0 && $intruding == 0}] \
    "$setting(MACRO_ROWS_HALO_X) x $setting(MACRO_ROWS_HALO_Y) um, $intruding rows inside"
set bands 0
foreach blockage [$floorplan_block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 &&
        abs([$box getDX] - round($setting(SLICE_PIN_EDGE_BAND) * $dbu)) <= 1} { incr bands }
}
result pin_edge_bands [expr {$bands == 2}] "$bands partial blockages of $setting(SLICE_PIN_EDGE_BAND) um in front of the SRAM pins"

# slice pins
set signals 0
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signals
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMin] != [$die yMin] || [[$box getTechLayer] getName] ni {M3 M5}} { lappend misplaced [$bterm getName] }
        }
    }
    if {![llength [$bterm getBPins]]} { lappend misplaced [$bterm getName] }
}
result pins [expr {$signals > 0 && ![llength $misplaced]}] \
    "$signals signal pins, [llength $misplaced] not on the south edge on M3 or M5 [lrange $misplaced 0 4]"
set supply_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { if {[[$box getTechLayer] getName] eq "M5"} { incr supply_pins } }
    }
}
result supply_pins [expr {$supply_pins > 0}] "$supply_pins supply pin shapes on M5"

# scan flops
set plain {}
set scan_flops 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} {
        incr scan_flops
        if {[string match *sync_meta* [$inst getName]]} { lappend plain [$inst getName] }
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name] && ![string match *sync_meta* [$inst getName]]} {
        lappend plain [$inst getName]
    }
}
result scan_flops [expr {$scan_flops > 0 && ![llength $plain]}] \
    "$scan_flops scan flops, [llength $plain] flops of the wrong kind [lrange $plain 0 4]"

# scan chains
# Each chain is followed from its scan_in port through buffers and scan flops to its scan_out port.
proc buffer_output {inst} {
    set master [$inst getMaster]
    if {![regexp {^(BUF|HB)} [$master getName]]} { return "" }
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getNet] } }
    return ""
}
proc next_in_chain {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[set output [buffer_output $inst]] ne ""} {
                lappend nets $output
            }
        }
    }
    return $found
}
set enabled 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SE" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            incr enabled
        } elseif {[set output [buffer_output [$iterm getInst]]] ne ""} {
            lappend nets $output
        }
    }
}
result scan_enable [expr {$enabled == $scan_flops}] "$enabled of $scan_flops scan flops take SE from scan_en"

set chains 12
set chained 0
set chain_faults {}
if {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    lappend chain_faults "more than $chains scan inputs"
}
set longest 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    while 1 {
        set next [next_in_chain $net]
        if {[llength $next] != 1} {
            lappend chain_faults "chain $chain breaks after $length flops"
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} { lappend chain_faults "chain $chain ends on $object" }
            break
        }
        incr length
        if {$length > 100000} { lappend chain_faults "chain $chain loops"; break }
        set net [[$object findITerm QN] getNet]
    }
    incr chained $length
    set longest [expr {max($longest, $length)}]
}
result scan_chains [expr {![llength $chain_faults] && $chained == $scan_flops && $longest <= 1000}] \
    "$chained of $scan_flops scan flops in $chains chains, longest $longest (at most 1,000) [join $chain_faults {, }]"

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
if {$open_items} {
    puts "floorplan check: $open_items open, listed in signoff/pending"
} else {
    puts "floorplan check: all passed"
}

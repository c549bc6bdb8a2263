set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc sram {pattern} {
    upvar block block
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { return $inst }
    }
    error "slice macros: no SRAM matches $pattern"
}

# SRAM columns at the short ends, flush with the north edge
# The store-data pair is mirrored so that its pins face east into the lane logic, and the texel pair
# keeps its pins on the west edge.
set sram_width [expr {[[[sram *u_store_ram?u_ram_lo] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[sram *u_store_ram?u_ram_lo] getMaster] getHeight] / double($dbu)}]
set west [expr {[$core xMin] / double($dbu)}]
set east [expr {[$core xMax] / double($dbu) - $sram_width}]
set upper [expr {[$core yMax] / double($dbu) - $sram_height}]
# An optional gap between the two SRAMs of a column (SLICE_SRAM_GAP): the lowest pin of the upper
# SRAM (rd_out[0], 0.048 um above its edge) sits against the lower SRAM's obstruction, and pass 9's
# only two router violations were M4 spacing there, one in each column.
set lower [expr {$upper - $sram_height - $::env(SLICE_SRAM_GAP)}]

place_macro -macro_name [[sram *u_store_ram?u_ram_lo] getName] -location [list $west $upper] -orientation MY
place_macro -macro_name [[sram *u_store_ram?u_ram_hi] getName] -location [list $west $lower] -orientation MY
place_macro -macro_name [[sram *u_texel_ram?u_ram_lo] getName] -location [list $east $upper] -orientation R0
place_macro -macro_name [[sram *u_texel_ram?u_ram_hi] getName] -location [list $east $lower] -orientation R0

# density beside the SRAM pin edges
# The pin registers and the later hold buffers sit in front of the 1,040 pins of each column, so
# standard cells are kept sparse there to leave routing room for the pin escapes. Each band starts
# four sites past the halo, because the placement check rejects a row-end cell inside a blockage.
set band_start [expr {$::env(MACRO_ROWS_HALO_X) + 0.216}]
set band_width $::env(SLICE_PIN_EDGE_BAND)
set band_density $::env(SLICE_PIN_EDGE_DENSITY)
foreach {x_low x_high} [list [expr {$west + $sram_width + $band_start}] [expr {$west + $sram_width + $band_start + $band_width}] \
                             [expr {$east - $band_start - $band_width}] [expr {$east - $band_start}]] {
    set blockage [odb::dbBlockage_create $block [expr {round($x_low * $dbu)}] [expr {round(($lower - $::env(MACRO_ROWS_HALO_Y)) * $dbu)}] \
                      [expr {round($x_high * $dbu)}] [$core yMax]]
    $blockage setMaxDensity $band_density
}

# density along the port edge
# The detailed router left 7,000 violations in the first 10 um above the ports (pass 7), where the
# pins' via stacks meet the port registers' own wiring, so cells are kept sparse there as well.
set port_xs {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        lappend port_xs [[$bpin getBBox] xMin] [[$bpin getBBox] xMax]
    }
}
set port_band_low [tcl::mathfunc::min {*}$port_xs]

# the west store-data SRAM's corner over the port band
# Pass 8 left its 60 router violations at x 31 to 35 um, y 4 to 11 um, and its timing ECO's reroute
# 951 of 961 in x 25 to 40 um, y 5 to 20 um: the west end of the ports, under the SRAM column's
# lower pin corner. That corner gets a sparser blockage of its own, from the core's lower edge up
# to the SRAM's halo, and the port band starts east of it.
if {[info exists ::env(SLICE_CORNER_X)] && $::env(SLICE_CORNER_X) ne ""} {
    lassign $::env(SLICE_CORNER_X) corner_low corner_high
    set corner_top [expr {[$core yMin] + round($::env(SLICE_CORNER_HEIGHT) * $dbu)}]
    set blockage [odb::dbBlockage_create $block [expr {round($corner_low * $dbu)}] [$core yMin] \
                      [expr {round($corner_high * $dbu)}] $corner_top]
    $blockage setMaxDensity $::env(SLICE_CORNER_DENSITY)
    set port_band_low [expr {max($port_band_low, round($corner_high * $dbu))}]
    puts [format "slice macros: corner blockage x %.3f to %.3f um, y to %.3f um, at %s%%" \
        $corner_low $corner_high [expr {$corner_top / double($dbu)}] $::env(SLICE_CORNER_DENSITY)]
}
set blockage [odb::dbBlockage_create $block $port_band_low [$core yMin] \
                  [tcl::mathfunc::max {*}$port_xs] [expr {[$core yMin] + round($::env(SLICE_PORT_BAND) * $dbu)}]]
$blockage setMaxDensity $::env(SLICE_PORT_BAND_DENSITY)

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top bands and die-wide mesh
# Rails and M5 straps stand only where the top has rows. The M8 and M9 mesh covers the whole
# die, M8 at about 20 um a net and M9 at 10 um, so every supply bump (a 16 um pad on a 40 um lattice a
# rail) covers at least one M9 strap of its net. M9 carries no signals, so its pitch is half of
# M8's.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# M8 carries the straps in pairs, one of each net 0.8 um apart, and a pair crosses each slice row at
# the slices' middle. Sign-off's drop analysis draws a slice's current at the middle of each of its
# M5 supply pins, and from there it runs along the 0.12 um pin to the nearest M8 strap of its net:
# on run 41 the north slices' VDD, whose straps crossed 9.7 um from the middle, read 20.2 mV there,
# their VSS, whose strap crossed it, 6.9 mV. The pitch is the rows' distance over a whole number of
# pitches near 20 um.
set m8_width 1.6
set m8_spacing 0.8
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_bottom [expr {[[[ord::get_db_block] getCoreArea] yMin] / double($dbu)}]
proc slice_middle {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set south_middle [slice_middle u_slice_4]
set north_middle [slice_middle u_slice_0]
set m8_pitch [expr {round(($north_middle - $south_middle) / round(($north_middle - $south_middle) / 20.0) * 1000) / 1000.0}]
set m8_offset [expr {fmod($south_middle - $core_bottom - ($m8_width + $m8_spacing) / 2.0, $m8_pitch)}]
utl::report [format "M8 pairs: pitch %.3f um, offset %.3f um, slice rows' middles at %.3f and %.3f um" \
    $m8_pitch $m8_offset $south_middle $north_middle]
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
# With TOP_M8_EDGE_PAIRS = 1, one more pair along each of the core's long edges, 4 um inside it,
# for the port strips' outer rows: with the pairs above alone the drop analysis read its worst
# points there, 10 to 15 um from the nearest M8 strap of their net (run 41's grid with the three
# changes: 12.8 mV on VSS, 12.5 mV on VDD). Off until its own drop analysis has read it.
if {[info exists ::env(TOP_M8_EDGE_PAIRS)] && $::env(TOP_M8_EDGE_PAIRS) == 1} {
    set core_top [expr {[[[ord::get_db_block] getCoreArea] yMax] / double($dbu)}]
    set edge_inset 4.0
    set edge_pitch [expr {$core_top - $core_bottom - 2 * $edge_inset}]
    add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $edge_pitch \
        -offset [expr {$edge_inset - ($m8_width + $m8_spacing) / 2.0}]
}
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# The stacked vias from M5 to M8 pass V6, whose cuts pdngen packs closer than the deck allows,
# and the M8 to M9 vias need a wider cut pitch too.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices
# Each slice brings its own rails and M5 straps. The mesh reaches them through M6 and M7 via
# stacks where its M8 straps cross the slice's M5 supply pins.
# The grid keeps a smaller halo than the rows. With the rows' 1 um, the M5 straps stopped one
# rail short of the slice edges, and the outermost rail of the spine on each side reached the mesh
# only through the channels (run 24: 111 mV on VSS along the south edge, 79 mV on VDD along the
# north edge).
define_pdn_grid -name slice -macro -cells lsu_slice -voltage_domains CORE \
    -halo [list $::env(MACRO_ROWS_HALO_X) $::env(TOP_PDN_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(TOP_PDN_HALO_Y)]
add_pdn_connect -grid slice -layers {M5 M8} -cut_pitch 0.08

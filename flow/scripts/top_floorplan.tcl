# The flow sources this file twice. Before the floorplan step builds its rows, it sizes the outline
# and places the slices. Before global placement it builds the placement regions, once the flops
# may have become scan flops, because swapped instances would leave a region made earlier.

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc in_units {unit patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $unit]} {
            return 1
        }
    }
    return 0
}

# The unit of a cell is its top-level instance, except for the coalescer's entry queue, the core
# reset synchronizer and the release's centre stage, which are placed apart from the rest of
# their instance.
proc unit_of {name} {
    if {[string match u_coalescer/u_queue/* $name]} {
        return u_coalescer_queue
    }
    if {[string match u_reset/u_core_clk/* $name]} {
        return u_reset_core
    }
    if {[string match {u_return/rel_*} $name] || [string match u_return/u_centre_gate/* $name]} {
        return u_release_centre
    }
    return [lindex [split $name /] 0]
}

# Flops count at the area of their scan twin, since the swap may follow the floorplan.
proc units_area {patterns} {
    set db [ord::get_db]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set unit [unit_of [$inst getName]]
        if {![in_units $unit $patterns]} continue
        if {[string match DFFHQN* [$master getName]] && ![string match *sync_meta* [$inst getName]]} {
            regsub {^DFFHQN} [$master getName] SDFH twin
            set master [$db findMaster $twin]
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
    return $area
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# units by band
set north_units {u_issue u_layer_offset u_column_bounds_*}
set south_units {u_store_data u_writeback}
set scoreboard_units {u_request_queue u_scoreboard u_north_merge_1 u_south_merge_5 u_reset_core}
set rectangle_units {u_rectangle u_release_centre}
# With TOP_RELEASE_EAST, the release's centre stage leaves the rectangle's region for one east of
# the coalescer: from the middle of the span, the release line came in from the return buffer at
# the east end and went out again to the east slices, both across the coalescer's region (run 33's
# global route: return data to slices 2, 6 and 7 over slice 6), while from the east edge of the
# span only its path to the west slices crosses it.
if {$::env(TOP_RELEASE_EAST)} {
    set rectangle_units {u_rectangle}
}
# The coalescer's line loop reads the queue's head through its read multiplexer, so the queue
# shares the coalescer's region. Apart, the wire between them cost 600 ps (run 18).
set coalescer_units {u_coalescer u_coalescer_queue}
set merge_centre_units {u_north_merge_2 u_south_merge_6}
set centre_units [concat $scoreboard_units $rectangle_units $coalescer_units $merge_centre_units]
set merge_units {u_north_merge_3 u_south_merge_7 u_north_hold_3 u_south_hold_7}
set east_units {u_l1_request u_outstanding u_return}
set west_units {u_register_port u_registers u_reset}
set passthrough_unit u_passthrough

# placement grid
# Slices go on a grid common to the sites and the M3 and M5 tracks, so that their spine-edge
# pins land on the top's tracks in both orientations.
if {[llength [$block getRows]]} {
    set site [[lindex [$block getRows] 0] getSite]
} else {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $::env(PLACE_SITE)]
        if {$site ne "NULL"} break
    }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set grid_dbu [$site getWidth]
foreach layer {M3 M5} {
    set pitch [[$tech findLayer $layer] getPitch]
    set a $grid_dbu
    set b $pitch
    while {$b} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    set grid_dbu [expr {$grid_dbu / $a * $pitch}]
}
set grid [expr {$grid_dbu / double($dbu)}]

# slice master
set slice [[ord::get_db] findMaster lsu_slice]
set slice_width [expr {[$slice getWidth] / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]
set column_pitch [expr {floor(($slice_width + $::env(TOP_CHANNEL)) / $grid + 1e-9) * $grid}]
set channel [expr {$column_pitch - $slice_width}]
set row_width [expr {3 * $column_pitch + $slice_width}]

# Each band holds its units' synthesized area, grown by repair and taps, at the band density.
# Regions keep a margin of rows along the slice edges and the die edge free for buffers and
# the clock trunk, because those join no region.
set spread [expr {$::env(TOP_AREA_GROWTH) / $::env(TOP_BAND_DENSITY)}]
set margin [snap_up 2.0 $row_height]
set port_margin [expr {4 * $row_height}]
set halo $::env(TOP_SLICE_HALO)

if {![llength [$block getRows]]} {
    # synthesized area by band
    set all_units {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            lappend all_units [unit_of [$inst getName]]
        }
    }
    set total_area [units_area [lsort -unique $all_units]]
    set north_area [units_area $north_units]
    set south_area [units_area $south_units]
    set east_area [units_area $east_units]
    set centre_area [units_area $centre_units]
    set passthrough_area [units_area $passthrough_unit]
    set spine_area [expr {$total_area - $north_area - $south_area - $east_area}]

    # band sizes
    # The port strips hold the issue and the store and writeback units along the full row width,
    # besides the row halo at the slices and a margin at the die edge for the port buffers.
    # The spine holds the rest but the L1 end. Between the two pass-through channels it must fit
    # the centre region, the spine's other cells beside it and a pass-through region under each
    # channel, so it grows a row at a time until all do. The other cells are the last row merges
    # and buffers. The east strip holds the L1 end over the full core height.
    set north [expr {$spread * $north_area / $row_width + $halo + $port_margin}]
    set north [snap_up [expr {max($::env(TOP_STRIP_MIN), $::env(TOP_NORTH_MIN), $north)}] $row_height]
    set south [expr {$spread * $south_area / $row_width + $halo + $port_margin}]
    set south [snap_up [expr {max($::env(TOP_STRIP_MIN), $south)}] $row_height]
    set west [snap_up $::env(TOP_STRIP_MIN) $grid]
    set free_area [expr {$spine_area - $centre_area - $passthrough_area - [units_area $west_units]}]
    set spine [snap_up [expr {max($::env(TOP_SPINE_MIN), $spread * $spine_area / $row_width)}] $row_height]
    while {1} {
        set height [expr {$spine - 2 * $margin}]
        set passthrough_width [expr {max($channel, $spread * $passthrough_area / 2 / $height)}]
        set centre_length [expr {$spread * ($centre_area + $free_area) / $height}]
        if {$centre_length + $passthrough_width + 2 * $margin <= 2 * $column_pitch} break
        set spine [expr {$spine + $row_height}]
    }

    # outline
    # The core stands a site grid and two rows inside the die, so that the outermost rails keep
    # their vias.
    set edge_x $grid
    set edge_y [expr {2 * $row_height}]
    set core_bottom [expr {$edge_y + $south}]
    set spine_bottom [expr {$core_bottom + [snap_up $slice_height $row_height]}]
    set north_row [expr {$spine_bottom + $spine}]
    set core_top [expr {$north_row + [snap_up [expr {$slice_height + $north}] $row_height]}]
    set die_height [expr {$core_top + $edge_y}]
    set east [expr {$spread * $east_area / ($core_top - $edge_y - 2 * $margin) + 2 * $margin}]
    set east [snap_up [expr {max($::env(TOP_STRIP_MIN), $east)}] $grid]
    set core_right [expr {$edge_x + $west + $row_width + $east}]
    set die_width [expr {$core_right + $edge_x}]

    utl::report [format "Top cells %.0f um2: north %.0f, south %.0f, east %.0f, spine %.0f (centre %.0f, pass-through %.0f)" \
        $total_area $north_area $south_area $east_area $spine_area $centre_area $passthrough_area]
    utl::report [format "Bands: north %.2f, spine %.2f, south %.2f, west %.3f, east %.3f, channel %.3f um" \
        $north $spine $south $west $east $channel]
    utl::report [format "Die %.3f x %.3f um" $die_width $die_height]

    # The stock floorplan step builds its rows again from DIE_AREA and CORE_AREA after this hook,
    # so both are set to the outline used here.
    set die [list 0 0 $die_width $die_height]
    set core [list $edge_x $edge_y $core_right $core_top]
    initialize_floorplan -die_area $die -core_area $core -site $::env(PLACE_SITE)
    source $::env(MAKE_TRACKS)
    set ::env(DIE_AREA) $die
    set ::env(CORE_AREA) $core

    # slices
    # The north row is R0 with its pin edge on the spine. The south row is mirrored about x, so
    # its pin edge faces the spine too.
    for {set column 0} {$column < 4} {incr column} {
        set x [expr {$edge_x + $west + $column * $column_pitch}]
        place_macro -macro_name u_slice_$column -location [list $x $north_row] -orientation R0
        place_macro -macro_name u_slice_[expr {$column + 4}] -location [list $x $core_bottom] -orientation MX
    }

    return
}

# port buffers
# Ports are buffered here rather than in the flow's own step, so that the buffers take part in the
# spread below.
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports

# spread
# With regions, the global placer did not converge outside them (the top level diverged in every
# trial), so the whole design is placed once without regions. The flow's own placement then moves
# only the region members, starting from these places, while the other cells are held.
global_placement -density $::env(PLACE_DENSITY) -force_center_initial_place

# spine from the placed slices
proc slice_box {name} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [[[ord::get_db_block] findInst $name] getBBox]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set spine_low [expr {[lindex [slice_box u_slice_4] 3] + $margin}]
set spine_high [expr {[lindex [slice_box u_slice_0] 1] - $margin}]
set spine_middle [expr {($spine_low + $spine_high) / 2}]
set spine_height [expr {$spine_high - $spine_low}]
set east_left [lindex [slice_box u_slice_3] 2]

# regions
# The scoreboard loop and the coalescer are centred on the centre channel. The L1 end fills the
# east strip beside its pins, and the register port sits at the west end of the spine.
set centre_x [expr {([lindex [slice_box u_slice_1] 2] + [lindex [slice_box u_slice_2] 0]) / 2}]
set passthrough_half [expr {max($channel, $spread * [units_area $passthrough_unit] / 2 / $spine_height) / 2}]
# TOP_CENTRE_WIDEN widens the centre span beyond the band density, into the free spine on either
# side, so that the coalescer's wiring spreads over more tracks.
set centre_half [expr {$::env(TOP_CENTRE_WIDEN) * $spread * [units_area $centre_units] / $spine_height / 2}]
set centre_half [expr {min($centre_half, $column_pitch - $passthrough_half - $margin)}]
set west_length [expr {$spread * [units_area $west_units] / $spine_height}]
set region_boxes [dict create]

# centre regions
# The scoreboard with the request queue, the tile rectangle and the coalescer share the centre
# span in proportion to their area, west to east, so that each stays compact. Within one region
# the rectangle's logic was drawn apart towards its four columns, and one of its nets took 670 ps
# of repeaters. Centring the rectangle's region on the centre channel moved the coalescer onto
# slice 6's store contribution (run 29's global route), so the span is centred on the channel
# again and the rectangle's east compares are left to the placement step's setup repair.
set centre_left [expr {$centre_x - $centre_half}]
set centre_area [units_area $centre_units]
set span_units [list centre $scoreboard_units rectangle $rectangle_units coalescer $coalescer_units \
    merge_centre $merge_centre_units]
if {$::env(TOP_MERGE_STRIPS)} {
    set span_units [lrange $span_units 0 5]
    set centre_area [units_area [concat $scoreboard_units $rectangle_units $coalescer_units]]
}
foreach {name units} $span_units {
    set centre_right [expr {$centre_left + 2 * $centre_half * [units_area $units] / $centre_area}]
    dict set region_boxes $name [list $centre_left $spine_low $centre_right $spine_high]
    set centre_left $centre_right
}

# centre merges as strips
# With TOP_MERGE_STRIPS, the second merge of each row takes a strip along its row's spine edge over
# the coalescer's width, under the store contribution pins of slices 2 and 6, instead of a region
# east of the coalescer: the row's merge chain then runs along the spine edge beside those pins
# rather than across the coalescer's region (run 30's global route, x 500 to 650 um).
if {$::env(TOP_MERGE_STRIPS)} {
    lassign [dict get $region_boxes coalescer] x1 y1 x2 y2
    # A strip is at least TOP_MERGE_STRIP_MIN tall, which holds the chain's 576 bits on the
    # horizontal layers' tracks left to the router (about 42 a micron).
    set strip_north [snap_up [expr {max($::env(TOP_MERGE_STRIP_MIN), $spread * [units_area u_north_merge_2] / ($x2 - $x1))}] $row_height]
    set strip_south [snap_up [expr {max($::env(TOP_MERGE_STRIP_MIN), $spread * [units_area u_south_merge_6] / ($x2 - $x1))}] $row_height]
    dict set region_boxes merge_north_centre [list $x1 [expr {$y2 - $strip_north}] $x2 $y2]
    dict set region_boxes merge_south_centre [list $x1 $y1 $x2 [expr {$y1 + $strip_south}]]
    dict set region_boxes coalescer [list $x1 [expr {$y1 + $strip_south}] $x2 [expr {$y2 - $strip_north}]]
}

# release centre stage east of the span, as tall as the spine, at the band density and at least
# two rows of sites wide
if {$::env(TOP_RELEASE_EAST)} {
    set release_left [expr {max($centre_left, [lindex [dict get $region_boxes coalescer] 2]) + $margin}]
    set release_width [expr {max(2.0, $spread * [units_area u_release_centre] / $spine_height)}]
    dict set region_boxes release [list $release_left $spine_low [expr {$release_left + $release_width}] $spine_high]
}
dict set region_boxes west [list [expr {$core_left + $margin}] $spine_low [expr {$core_left + $margin + $west_length}] $spine_high]
dict set region_boxes east [list [expr {$east_left + $margin}] [expr {$core_bottom + $margin}] [expr {$core_right - $margin}] [expr {$core_top - $margin}]]

# last row merges
# The first two merges of each row stand in the centre region, near the columns they join, and
# the second registers its result there. The last ones, with the register that holds column 3's
# contribution, take the spine between the east pass-through band and the east strip, beside the
# column 3 pins and on the way to the L1 request register.
set merge_left [expr {([lindex [slice_box u_slice_2] 2] + [lindex [slice_box u_slice_3] 0]) / 2 + $passthrough_half + $margin}]
dict set region_boxes merge_east [list $merge_left $spine_low [expr {$east_left - $margin}] $spine_high]

# port strip regions
# The issue and the store and writeback units sit in the strips beside their ports. A margin of
# rows at the die edge stays free for the port buffers.
set north_low [expr {[lindex [slice_box u_slice_0] 3] + $halo}]
set south_high [expr {[lindex [slice_box u_slice_4] 1] - $halo}]
set north_high [expr {$core_top - $port_margin}]
set issue_low [expr {$north_high - [snap_up [expr {max(($north_high - $north_low) / 3, $spread * [units_area {u_issue u_layer_offset}] / ($east_left - $core_left))}] $row_height]}]
dict set region_boxes north [list $core_left $issue_low $east_left $north_high]

# column bounds regions
# The issue registers take the upper third of the strip, since a strip of a few rows drew their
# control logic out over the die width. Each column's bounds logic takes a compact box under them,
# above the middle of its column. Spread along a strip of a few rows, its compare trees had nets
# of several hundred microns inside the unit.
set bounds_height [expr {$issue_low - $north_low}]
for {set column 0} {$column < 4} {incr column} {
    lassign [slice_box u_slice_$column] left
    set middle [expr {$left + $slice_width / 2}]
    set half [expr {$spread * [units_area u_column_bounds_$column] / $bounds_height / 2}]
    dict set region_boxes column_bounds_$column [list [expr {$middle - $half}] $north_low [expr {$middle + $half}] $issue_low]
}
dict set region_boxes south [list $core_left [expr {$core_bottom + $port_margin}] $east_left $south_high]

# pass-through regions
# Each 264-bit half runs straight down its channel, stage one in the upper half of the spine
# and stage two in the lower half, which keeps the two stages apart for hold. A region is the
# channel wide, or wider where the spine is too low for its flops.
foreach {band column} {0 0 1 2} {
    set middle [expr {([lindex [slice_box u_slice_$column] 2] + [lindex [slice_box u_slice_[expr {$column + 1}]] 0]) / 2}]
    set x1 [expr {$middle - $passthrough_half}]
    set x2 [expr {$middle + $passthrough_half}]
    dict set region_boxes passthrough_${band}_one [list $x1 $spine_middle $x2 $spine_high]
    dict set region_boxes passthrough_${band}_two [list $x1 $spine_low $x2 $spine_middle]
}

set groups [dict create]
dict for {name box} $region_boxes {
    set region [odb::dbRegion_create $block $name]
    lassign $box x1 y1 x2 y2
    # edges on the site grid and the row boundaries
    set site_width [$site getWidth]
    set site_height [$site getHeight]
    set left [$core xMin]
    set bottom [$core yMin]
    odb::dbBox_create $region \
        [expr {$left + round(($x1 * $dbu - $left) / $site_width) * $site_width}] \
        [expr {$bottom + round(($y1 * $dbu - $bottom) / $site_height) * $site_height}] \
        [expr {$left + round(($x2 * $dbu - $left) / $site_width) * $site_width}] \
        [expr {$bottom + round(($y2 * $dbu - $bottom) / $site_height) * $site_height}]
    dict set groups $name [odb::dbGroup_create $region $name]
}

# region members
# Pass-through cells go by bit, bits 0 to 263 to the west band. An inverter on a stage output
# follows the flop that drives it.
foreach inst [$block getInsts] {
    set name [$inst getName]
    set unit [unit_of $name]
    # an inverter on a centre release output follows its flop
    set input [$inst findITerm A]
    if {[string match INV* [[$inst getMaster] getName]] && $input ne "NULL" && [$input getNet] ne "NULL"
        && [[$input getNet] getFirstOutput] ne "NULL"} {
        set driver [[[$input getNet] getFirstOutput] getInst]
        if {[unit_of [$driver getName]] eq "u_release_centre"} {
            set unit u_release_centre
        }
    }
    foreach {region units} [list centre $scoreboard_units rectangle $rectangle_units coalescer $coalescer_units \
        merge_centre $merge_centre_units merge_north_centre u_north_merge_2 merge_south_centre u_south_merge_6 \
        release u_release_centre \
        west $west_units east $east_units \
        north {u_issue u_layer_offset} south $south_units merge_east $merge_units \
        column_bounds_0 u_column_bounds_0 column_bounds_1 u_column_bounds_1 \
        column_bounds_2 u_column_bounds_2 column_bounds_3 u_column_bounds_3] {
        if {[dict exists $groups $region] && [in_units $unit $units]} {
            [dict get $groups $region] addInst $inst
        }
    }
    if {$unit ne $passthrough_unit} continue
    set flop $inst
    set input [$inst findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL" && [[$input getNet] getFirstOutput] ne "NULL"} {
        set flop [[[$input getNet] getFirstOutput] getInst]
    }
    if {[regexp {stage_(one|two)\\?\[([0-9]+)\\?\]} [$flop getName] -> stage bit]} {
        [dict get $groups passthrough_[expr {$bit / 264}]_$stage] addInst $inst
    }
}

# port buffers
# A buffer at a port joins the region of the strip on that edge, so that it is placed beside its
# pin. The texture bus buffers stand in the strips at the ends of their channels.
set die [$block getDieArea]
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![string match BUF* [[$inst getMaster] getName]]} continue
    set port ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]]} {
            set port [lindex [$net getBTerms] 0]
        }
    }
    if {$port eq ""} continue
    set pin [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    if {[$pin yMax] == [$die yMax]} {
        set region north
    } elseif {[$pin yMin] == [$die yMin]} {
        set region south
    } elseif {[$pin xMax] == [$die xMax]} {
        set region east
    } else {
        set region west
    }
    [dict get $groups $region] addInst $inst
}

dict for {name group} $groups {
    lassign [dict get $region_boxes $name] x1 y1 x2 y2
    utl::report [format "Region %s: %d cells in (%.2f %.2f) to (%.2f %.2f)" $name \
        [llength [$group getInsts]] $x1 $y1 $x2 $y2]
}

# hold the other cells
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getGroup] eq "NULL"} {
        $inst setPlacementStatus FIRM
    }
}

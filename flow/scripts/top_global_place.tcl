set scripts [file dirname [info script]]
set block [ord::get_db_block]

# release the held cells
# Every unit has a region, so only ties and a few top-level gates were held at their places
# from the spread while the regions were placed.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}

# coalescer spread
# The coalescer's lane pair tables gather at the middle of its region, and the router could not
# complete their wiring (run 24: 37,816 of 49,313 markers there). In each direction the middle
# half of its cells is stretched by TOP_COALESCER_SPREAD about its centre, and the outer quarters
# are pressed towards the region's edges to make room, so the cells keep their order and stay in
# the region, and the middle's density falls by the square of the factor.
proc spread_axis {position low high first third spread} {
    set middle [expr {($first + $third) / 2.0}]
    set half [expr {$spread * ($third - $first) / 2.0}]
    if {$position < $first} {
        return [expr {$low + ($position - $low) * ($middle - $half - $low) / max(1.0, $first - $low)}]
    } elseif {$position > $third} {
        return [expr {$high - ($high - $position) * ($high - $middle - $half) / max(1.0, $high - $third)}]
    }
    return [expr {$middle + ($position - $middle) * $spread}]
}

set spread $::env(TOP_COALESCER_SPREAD)
set group [$block findGroup coalescer]
set box [lindex [[$group getRegion] getBoundaries] 0]
set members {}
set xs {}
set ys {}
foreach inst [$group getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    lassign [$inst getLocation] x y
    lappend members $inst
    lappend xs $x
    lappend ys $y
}
set count [llength $members]
set xs_sorted [lsort -integer $xs]
set ys_sorted [lsort -integer $ys]
set x_first [lindex $xs_sorted [expr {$count / 4}]]
set x_third [lindex $xs_sorted [expr {3 * $count / 4}]]
set y_first [lindex $ys_sorted [expr {$count / 4}]]
set y_third [lindex $ys_sorted [expr {3 * $count / 4}]]
foreach inst $members x $xs y $ys {
    set master [$inst getMaster]
    set x [spread_axis $x [$box xMin] [expr {[$box xMax] - [$master getWidth]}] $x_first $x_third $spread]
    set y [spread_axis $y [$box yMin] [expr {[$box yMax] - [$master getHeight]}] $y_first $y_third $spread]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
}

# uniform spread
# The global placer packs the coalescer's lane pair tables to the target density in the middle
# of its region whatever the region's size (run 31), and the global route overflows there. With
# TOP_COALESCER_UNIFORM at u, each cell moves the fraction u of the way from its place to the
# place of the same rank in x, and in y, among cells spread evenly over the region, so that the
# cells keep their order in each direction and fill the region.
set uniform $::env(TOP_COALESCER_UNIFORM)
if {$uniform > 0} {
    set xs {}
    set ys {}
    foreach inst $members {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set targets_x [lrepeat $count 0]
    set targets_y [lrepeat $count 0]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set rank 0
    foreach index [lsort -integer -indices $xs] {
        lset targets_x $index [expr {[$box xMin] + ($rank + 0.5) / $count * $width}]
        incr rank
    }
    set rank 0
    foreach index [lsort -integer -indices $ys] {
        lset targets_y $index [expr {[$box yMin] + ($rank + 0.5) / $count * $height}]
        incr rank
    }
    foreach inst $members x $xs y $ys target_x $targets_x target_y $targets_y {
        set master [$inst getMaster]
        set x [expr {min($x + $uniform * ($target_x - $x), [$box xMax] - [$master getWidth])}]
        set y [expr {min($y + $uniform * ($target_y - $y), [$box yMax] - [$master getHeight])}]
        $inst setLocation [expr {round($x)}] [expr {round($y)}]
    }
    utl::report [format "Coalescer: %d cells moved %.2f of the way to an even spread over the region" $count $uniform]
}
set dbu [$block getDbUnitsPerMicron]
utl::report [format "Coalescer: %d cells, middle half %.1f to %.1f by %.1f to %.1f um stretched by %.2f" $count \
    [expr {$x_first / double($dbu)}] [expr {$x_third / double($dbu)}] [expr {$y_first / double($dbu)}] \
    [expr {$y_third / double($dbu)}] $spread]

# port buffers to their pins
# The placer leaves a port buffer halfway between its pin and its unit, and design repair does
# not buffer the port net behind it. Each buffer goes to the core edge beside its pin, so that
# the long wire lies on the inner net, where repair can buffer it. The buffers leave their strip
# regions, whose edges stay a few rows inside the die.
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set moved 0
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set port ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]]} {
            set port [lindex [$net getBTerms] 0]
        }
    }
    if {$port eq "" || ![llength [$port getBPins]]} continue
    set pin [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set width [[$inst getMaster] getWidth]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}]
    $inst setLocation $x $y
    if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] removeInst $inst
    }
    incr moved
}
utl::report "Port buffers: $moved placed at the core edge beside their pins"

source $scripts/top_join_regions.tcl
source $scripts/top_scan_stitch.tcl

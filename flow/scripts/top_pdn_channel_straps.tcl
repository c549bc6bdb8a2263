# Channel straps: two more M5 strap pairs in each channel between neighbouring slices
#
# The top's M5 straps stand 5.4 um apart a net and stop at the slices, so a channel of about 10 um
# between two slices of a row holds one pair, and its rows' cells reach it along M1 and M2 rails
# 18 nm wide (about 46 ohm a micron on M2). Sign-off's drop analysis with the core's edge rails
# joined (run 41 with the rail-end stubs) read its worst VSS point there: 27.6 mV at a repeater
# 4 um from the channel's strap between slices 6 and 7. This step copies each channel's strap
# pair, with its vias to the rails and its via stacks to M8, half a pitch to each side, over the
# height of the slice row, where the copy stays on the channel's rows.
#
# A copy goes only where the net has no M5 shape yet, so the step runs again without effect.

proc top_channel_straps {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tech [[ord::get_db] getTech]
    set m5 [$tech findLayer M5]
    set shift [expr {round(2.7 * $dbu)}]
    set rows [$block getRows]
    set added 0
    set channels 0
    foreach pair {{0 1} {1 2} {2 3} {4 5} {5 6} {6 7}} {
        lassign $pair left right
        set left_box [[$block findInst u_slice_$left] getBBox]
        set right_box [[$block findInst u_slice_$right] getBBox]
        set x0 [expr {min([$left_box xMax], [$right_box xMax])}]
        set x1 [expr {max([$left_box xMin], [$right_box xMin])}]
        if {$x0 >= $x1} {
            utl::error FLW 911 "channel straps: slices $left and $right do not leave a channel"
        }
        set y0 [$left_box yMin]
        set y1 [$left_box yMax]
        # the channel's rows
        set row_x0 ""
        set row_x1 ""
        foreach row $rows {
            set box [$row getBBox]
            if {[$box yMin] < $y0 || [$box yMax] > $y1 || [$box xMin] < $x0 || [$box xMax] > $x1} continue
            if {$row_x0 eq "" || [$box xMin] < $row_x0} { set row_x0 [$box xMin] }
            if {$row_x1 eq "" || [$box xMax] > $row_x1} { set row_x1 [$box xMax] }
        }
        if {$row_x0 eq ""} {
            utl::error FLW 912 "channel straps: no rows between slices $left and $right"
        }
        incr channels
        foreach name {VDD VSS} {
            set net [$block findNet $name]
            # the net's M5 straps in the channel, and every M5 shape of the net there
            set straps {}
            set taken {}
            foreach wire [$net getSWires] {
                foreach box [$wire getWires] {
                    if {[$box isVia] || [$box getTechLayer] ne $m5} continue
                    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
                    lappend taken [list [$box xMin] [$box xMax]]
                    if {[$box xMin] >= $row_x0 && [$box xMax] <= $row_x1} {
                        lappend straps [list $wire [$box xMin] [$box xMax]]
                    }
                }
            }
            if {![llength $straps]} {
                utl::error FLW 913 "channel straps: no $name strap between slices $left and $right"
            }
            lassign [lindex $straps 0] wire sx0 sx1
            foreach dx [list [expr {-$shift}] $shift] {
                set nx0 [expr {$sx0 + $dx}]
                set nx1 [expr {$sx1 + $dx}]
                if {$nx0 < $row_x0 || $nx1 > $row_x1} continue
                set clear 1
                foreach interval $taken {
                    if {$nx0 < [lindex $interval 1] && $nx1 > [lindex $interval 0]} { set clear 0 }
                }
                if {!$clear} continue
                # the strap's shapes and vias over the row's height, moved by dx
                set copies {}
                foreach box [$wire getWires] {
                    if {[$box xMin] < $sx0 - 100 || [$box xMax] > $sx1 + 100} continue
                    if {[$box yMin] < $y0 || [$box yMax] > $y1} continue
                    lappend copies $box
                }
                foreach box $copies {
                    if {[$box isVia]} {
                        lassign [$box getViaXY] vx vy
                        set via [$box getBlockVia]
                        if {$via eq "NULL"} { set via [$box getTechVia] }
                        odb::dbSBox_create $wire $via [expr {$vx + $dx}] $vy STRIPE
                    } else {
                        odb::dbSBox_create $wire [$box getTechLayer] [expr {[$box xMin] + $dx}] [$box yMin] \
                            [expr {[$box xMax] + $dx}] [$box yMax] STRIPE
                    }
                }
                # the copied strap spans the row's height
                odb::dbSBox_create $wire $m5 $nx0 $y0 $nx1 $y1 STRIPE
                incr added
            }
        }
    }
    utl::report "channel straps: $added strap copies in $channels channels"
}

top_channel_straps

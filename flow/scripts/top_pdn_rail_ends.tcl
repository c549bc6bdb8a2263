# Rail ends: M3 stubs from a strap's end to a rail of its net that the strap stops short of
#
# pdngen cuts an M5 strap back where it would come too close to a port pin on M5 at the north or
# south edge, to the last rail of its net that it can reach. About half of the top's VSS straps
# start at the core's second VSS rail (y 1.08 um) instead of its first (y 0.54 um), so the core's
# lowest rail reaches the mesh only through the straps that kept their end, and run 36's drop map
# read 31 to 43 mV on it at x 750 to 825 um against 5 to 7 mV one rail up. For each strap end that
# stops short of a rail of its net within TOP_RAIL_END_REACH um, this adds an M3 stub under the
# strap from the existing M2-M3 via at the strap's last rail to the rail left out, and an M2-M3
# via of the same kind there. M3 carries no pins at the core's edges, so the stub meets no pin.
#
# The step adds a stub only where the rail has no M2-M3 via of its net under the strap, so it
# runs again without effect: it follows pdngen (POST_PDN_TCL) and runs again ahead of the global
# route for a database whose grid was built before it.

proc top_rail_ends {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tech [[ord::get_db] getTech]
    set m2 [$tech findLayer M2]
    set m3 [$tech findLayer M3]
    set m5 [$tech findLayer M5]
    set reach 0.6
    if {[info exists ::env(TOP_RAIL_END_REACH)]} {
        set reach $::env(TOP_RAIL_END_REACH)
    }
    set reach [expr {round($reach * $dbu)}]
    set added 0
    set ends 0
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 901 "rail ends: no supply net $name"
        }
        set rails {}
        set straps {}
        set vias {}
        set swire ""
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} continue
                    if {[$via getBottomLayer] eq $m2 && [$via getTopLayer] eq $m3} {
                        set xy [$box getViaXY]
                        lappend vias [list [lindex $xy 0] [lindex $xy 1] $via]
                    }
                    continue
                }
                set layer [$box getTechLayer]
                if {$layer eq $m2} {
                    lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                } elseif {$layer eq $m5 && [$box yMax] - [$box yMin] > [$box xMax] - [$box xMin]} {
                    lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    set swire $wire
                }
            }
        }
        if {$swire eq "" || ![llength $rails] || ![llength $vias]} {
            utl::error FLW 902 "rail ends: net $name has no M5 straps, M2 rails or M2-M3 vias"
        }
        # M2-M3 vias by their x, for the strap's own column
        set by_x [dict create]
        foreach v $vias {
            dict lappend by_x [lindex $v 0] $v
        }
        foreach strap $straps {
            lassign $strap sx0 sy0 sx1 sy1
            set column {}
            dict for {x list} $by_x {
                if {$x > $sx0 && $x < $sx1} {
                    set column [concat $column $list]
                }
            }
            if {![llength $column]} continue
            foreach end {low high} {
                # the strap's last via at this end, and the rail beyond it
                set last ""
                foreach v $column {
                    set y [lindex $v 1]
                    if {$y < $sy0 || $y > $sy1} continue
                    if {$last eq "" || ($end eq "low" && $y < [lindex $last 1])
                        || ($end eq "high" && $y > [lindex $last 1])} {
                        set last $v
                    }
                }
                if {$last eq ""} continue
                lassign $last vx vy via
                set beyond ""
                foreach rail $rails {
                    lassign $rail rx0 ry0 rx1 ry1
                    if {$vx <= $rx0 || $vx >= $rx1} continue
                    set ry [expr {($ry0 + $ry1) / 2}]
                    if {$end eq "low" && $ry < $vy && $vy - $ry <= $reach && $ry < $sy0} {
                        if {$beyond eq "" || $ry < $beyond} { set beyond $ry }
                    }
                    if {$end eq "high" && $ry > $vy && $ry - $vy <= $reach && $ry > $sy1} {
                        if {$beyond eq "" || $ry > $beyond} { set beyond $ry }
                    }
                }
                if {$beyond eq ""} continue
                incr ends
                # a via already there (a run of the step before)
                set present 0
                foreach v $column {
                    if {[lindex $v 1] == $beyond} { set present 1 }
                }
                if {$present} continue
                # the stub spans the via's M3 shape in x
                set vx0 ""
                foreach vbox [$via getBoxes] {
                    if {[$vbox getTechLayer] eq $m3} {
                        set vx0 [$vbox xMin]
                        set vx1 [$vbox xMax]
                        set vy0 [$vbox yMin]
                        set vy1 [$vbox yMax]
                    }
                }
                if {$vx0 eq ""} {
                    utl::error FLW 903 "rail ends: via [$via getName] has no M3 shape"
                }
                set lo [expr {min($vy, $beyond)}]
                set hi [expr {max($vy, $beyond)}]
                odb::dbSBox_create $swire $m3 [expr {$vx + $vx0}] [expr {$lo + $vy0}] \
                    [expr {$vx + $vx1}] [expr {$hi + $vy1}] STRIPE
                odb::dbSBox_create $swire $via $vx $beyond STRIPE
                incr added
            }
        }
    }
    utl::report "rail ends: $ends strap ends short of a rail of their net, $added M3 stubs added"
}

top_rail_ends

source [file join [file dirname [info script]] top_place_repair.tcl]

# regions back with their members
global top_regions
set block [ord::get_db_block]
foreach entry $top_regions {
    lassign $entry name x1 y1 x2 y2 members
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region $name]
    set outside 0
    set removed 0
    foreach name_of $members {
        set inst [$block findInst $name_of]
        if {$inst eq "NULL"} {
            incr removed
            continue
        }
        $group addInst $inst
        set box [$inst getBBox]
        if {[$box xMin] < $x1 || [$box xMax] > $x2 || [$box yMin] < $y1 || [$box yMax] > $y2} {
            incr outside
        }
    }
    utl::report "Region $name: [llength $members] cells, $outside moved past its edge by legalization, $removed removed by repair"
}

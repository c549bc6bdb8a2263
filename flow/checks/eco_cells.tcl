proc fail {text} {
    puts "FAIL eco_cells $text"
    exit 1
}

# cells of a block by name, fill aside (it is taken out and placed again by every ECO)
proc cells_of {file} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set block [[$db getChip] getBlock]
    set cells [dict create]
    foreach inst [$block getInsts] {
        if {[string match FILLER_* [$inst getName]]} continue
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

set limit [expr {[info exists ::env(ECO_CELL_LIMIT)] ? $::env(ECO_CELL_LIMIT) : 3}]
foreach name {CHECK_DB CHECK_START_DB} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} { fail "no database ($name)" }
}
set start [cells_of $::env(CHECK_START_DB)]
set final [cells_of $::env(CHECK_DB)]
if {[dict size $start] == 0} { fail "no cells in $::env(CHECK_START_DB)" }

set added 0
set resized 0
set moved {}
set removed {}
dict for {name cell} $final {
    if {![dict exists $start $name]} {
        incr added
        continue
    }
    lassign [dict get $start $name] master location orient
    if {[lindex $cell 0] ne $master} { incr resized }
    if {[lrange $cell 1 2] ne [list $location $orient]} { lappend moved $name }
}
dict for {name cell} $start {
    if {![dict exists $final $name]} { lappend removed $name }
}

# the stepping adds under the limit's share of the start's instances and moves or removes none
set share [expr {100.0 * $added / [dict size $start]}]
set verdict [expr {$share < $limit && [llength $moved] == 0 && [llength $removed] == 0 ? "PASS" : "FAIL"}]
puts [format "%s eco_cells %d added, %.2f%% of %d start instances (limit under %s%%), %d resized, %d moved%s, %d removed%s; %s against %s" \
    $verdict $added $share [dict size $start] $limit $resized [llength $moved] \
    [expr {[llength $moved] ? " ([join [lrange $moved 0 4] {, }])" : ""}] [llength $removed] \
    [expr {[llength $removed] ? " ([join [lrange $removed 0 4] {, }])" : ""}] $::env(CHECK_DB) $::env(CHECK_START_DB)]
if {$verdict eq "FAIL"} { exit 1 }

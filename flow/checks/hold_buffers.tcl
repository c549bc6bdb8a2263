proc fail {text} {
    puts "FAIL hold_buffers $text"
    exit 1
}

set limit [expr {[info exists ::env(HOLD_AREA_LIMIT)] ? $::env(HOLD_AREA_LIMIT) : 8}]
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} { fail "no database (CHECK_DB)" }
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no block in $::env(CHECK_DB)" }
set dbu [$block getDbUnitsPerMicron]

# areas
# repair_timing -hold names each buffer it inserts hold<N>, and a later resize keeps the name; the
# top's port-hold step (top_port_hold.tcl) names its buffers port_hold_<N>.
set cell_area 0.0
set hold_area 0.0
set holds 0
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {(^|/)(hold|port_hold_)[0-9]+$} [$inst getName]]} {
        incr holds
        set hold_area [expr {$hold_area + $area}]
        dict incr masters [$master getName]
    }
}
if {$cell_area == 0} { fail "no standard cells in [$block getName]" }

set share [expr {100 * $hold_area / $cell_area}]
set verdict [expr {$share < $limit ? "PASS" : "FAIL"}]
set kinds [lmap {name count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $masters] 0 7] { string cat $name " " $count }]
puts [format "%s hold_buffers %.2f%% (limit under %s%%): %d cells named hold<N> or port_hold_<N>, %.1f of %.1f um2 in [$block getName]%s; %s" \
    $verdict $share $limit $holds $hold_area $cell_area [expr {$holds ? " ([join $kinds {, }])" : ""}] $::env(CHECK_DB)]
if {$verdict eq "FAIL"} { exit 1 }

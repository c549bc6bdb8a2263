set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "?"}]
proc fail {text} {
    puts "FAIL flat_timing_$::corner $text"
    exit 1
}

foreach name {CHECK_TOP_NETLIST CHECK_SLICE_NETLIST CHECK_SDC} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} { fail "no file in $name" }
}
if {![info exists ::env(CHECK_LIBS)] || ![llength $::env(CHECK_LIBS)]} { fail "no Liberty files (CHECK_LIBS)" }
set top_spef [expr {[info exists ::env(CHECK_TOP_SPEF)] ? $::env(CHECK_TOP_SPEF) : ""}]
set slice_spef [expr {[info exists ::env(CHECK_SLICE_SPEF)] ? $::env(CHECK_SLICE_SPEF) : ""}]
set with_parasitics [expr {$top_spef ne "" || $slice_spef ne ""}]
if {$with_parasitics && (![file exists $top_spef] || ![file exists $slice_spef])} {
    fail "both SPEF files are needed, top '$top_spef' and slice '$slice_spef'"
}
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "/dev/null"}]
set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_6 u_slice_7}
sta::set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 3}]

# top names
# OpenROAD writes the top's flattened names as escaped identifiers holding '/' (\u_register_port/access_write),
# which sta keeps as an escaped divider that no '?' of the SDC's patterns matches, though openroad on the
# database does. Copies of the top's netlist and SPEF take '.' there instead, as the slice's names have.
set work [file dirname [file normalize $report_file]]
if {$report_file eq "/dev/null"} { set work [file normalize [pwd]] }
proc dotted_copy {path work} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {[string match *.spef $path]} {
        # OpenRCX writes the divider both escaped and bare in the names, and the header's own
        # *DIVIDER line must stay, so only the text from the name map on is changed.
        set start [string first "*NAME_MAP" $text]
        if {$start < 0} { fail "no name map in $path" }
        set text "[string range $text 0 [expr {$start - 1}]][string map {"\\/" "." "/" "."} [string range $text $start end]]"
    } else {
        while {[regsub -all {(\\[^\s/]+)/} $text {\1.} text]} {}
    }
    set copy [file join $work dotted_[file tail $path]]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    return $copy
}
set top_netlist [dotted_copy $::env(CHECK_TOP_NETLIST) $work]
if {$top_spef ne ""} { set top_spef [dotted_copy $top_spef $work] }

# flat design
# No Liberty view of the slice is read, so every copy links to the slice's own netlist.
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_verilog $top_netlist
read_verilog $::env(CHECK_SLICE_NETLIST)
link_design -no_black_boxes cheadle_lsu
foreach slice $slices {
    set inst [get_cells -quiet $slice]
    if {![llength $inst] || [get_property $inst ref_name] ne "lsu_slice"} { fail "$slice is not an lsu_slice" }
}

# parasitics and clocks
# With the routed views the clocks are propagated through both trees. The placed or synthesized netlists
# have no tree, so their clocks stay ideal.
if {$with_parasitics} {
    set ::clock_tree_built 1
    read_spef $top_spef
    foreach slice $slices { read_spef -path $slice $slice_spef }
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [string map {"\n" " "} [string trim [sta::redirect_string_end]]]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        fail "annotation report unread: $annotation"
    }
    set views "routed netlists with SPEF ($annotation), propagated clocks"
} else {
    set views "netlists without parasitics (no SPEF), ideal clocks"
}

# constraints as sign-off reads them in the func mode
# A constraint that matches nothing in these netlists leaves its paths wrongly timed, so it fails the check.
set ::env(SIGNOFF_MODE) func
sta::redirect_string_begin
set sdc_error [catch {read_sdc $::env(CHECK_SDC)} sdc_message]
set sdc_log [sta::redirect_string_end]
if {$sdc_error} { fail "the SDC stopped: $sdc_message" }
set unmatched [lsearch -all -inline -regexp [split $sdc_log "\n"] {not found|no valid objects}]
# OpenSTA times a set_load that follows read_spef wrongly until the SPEF is read again, and the SDC
# sets the output loads after the parasitics were needed for the mean clock arrival.
if {$with_parasitics} {
    set_propagated_clock [all_clocks]
    read_spef $top_spef
}

# worst paths
proc worst {args} {
    set worst ""
    foreach path_end [find_timing_paths {*}$args -sort_by_slack] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
        }
    }
    return $worst
}

proc result {name worst extra} {
    if {$worst eq ""} {
        puts "FAIL flat_timing_$::corner $name: no constrained path found"
        return 1
    }
    lassign $worst slack from to
    set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
    puts [format "%s flat_timing_%s %s %.1f ps (limit 0 ps)%s, %s to %s" $verdict $::corner $name $slack $extra $from $to]
    return [expr {$verdict eq "FAIL"}]
}

set failures 0
if {[llength $unmatched]} {
    incr failures
    puts "FAIL flat_timing_$corner SDC [llength $unmatched] constraints match nothing (limit 0): [join [lrange $unmatched 0 3] {; }]"
} else {
    puts "PASS flat_timing_$corner SDC every constraint matches (limit 0 unmatched), $::env(CHECK_SDC)"
}
# A driver without parasitics is timed as if its wire were free.
if {$with_parasitics} {
    if {$unannotated > 0} {
        incr failures
        puts "FAIL flat_timing_$corner parasitics $unannotated drivers without SPEF (limit 0)"
    } else {
        puts "PASS flat_timing_$corner parasitics every driver annotated (limit 0 without SPEF)"
    }
}
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
incr failures [result "setup WNS" [worst -path_delay max] [format ", TNS %.1f ps" $tns]]
incr failures [result "hold WNS" [worst -path_delay min] ""]

# paths across the slice boundary
# Clock and scan pins are left out.
set inputs {}
set outputs {}
foreach slice $slices {
    foreach pin [get_pins $slice/*] {
        if {[regexp {/(clk|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$} [get_full_name $pin]]} continue
        if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
    }
}
foreach {label pins} [list "into slices" $inputs "out of slices" $outputs] {
    incr failures [result "setup $label" [worst -path_delay max -through $pins] ""]
    incr failures [result "hold $label" [worst -path_delay min -through $pins] ""]
}
puts "     flat_timing_$corner [llength $slices] slices, [llength $inputs] input and [llength $outputs] output pins a level, $views; paths in $report_file"

# reports
report_checks -path_delay max -group_path_count 5 -format summary > $report_file
report_checks -path_delay min -group_path_count 5 -format summary >> $report_file
foreach pins [list $inputs $outputs] {
    report_checks -path_delay max -through $pins -group_path_count 10 -format summary >> $report_file
    report_checks -path_delay min -through $pins -group_path_count 10 -format summary >> $report_file
    report_checks -path_delay max -through $pins -fields {slew capacitance fanout} >> $report_file
    report_checks -path_delay min -through $pins -fields {slew capacitance fanout} >> $report_file
}

if {$failures} { exit 1 }

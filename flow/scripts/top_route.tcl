# Detailed route of the top, run outside the flow's own route step so that no Liberty, constraints or
# timing graph sit in memory beside the router. The flow's step loads both corners' Liberty and
# builds the timing graph first; with them the router's first pass reached 42.3 GB at 60% and the
# kernel's out-of-memory killer stopped it (run 21, twice). The router needs only the database: the
# global route's guides are stored in it.
#
# TOP_ROUTE_IN      database to read: the global route, or a routed database to route further
# TOP_ROUTE_OUT     database to write
# TOP_ROUTE_ITER    last iteration of this run, counted from 0 (the first pass)
# TOP_ROUTE_DRC     violation report of the last iteration
foreach var {TOP_ROUTE_IN TOP_ROUTE_OUT TOP_ROUTE_ITER TOP_ROUTE_DRC} {
    if {![info exists ::env($var)] || $::env($var) eq ""} {
        error "top_route.tcl: $var is not set"
    }
}
read_db $::env(TOP_ROUTE_IN)
source [file join [file dirname [info script]] top_pre_route.tcl]
detailed_route -output_drc $::env(TOP_ROUTE_DRC) \
    -droute_end_iter $::env(TOP_ROUTE_ITER) -drc_report_iter_step 1 -verbose 1
check_antennas -report_file [file rootname $::env(TOP_ROUTE_DRC)]_antennas.log
write_db $::env(TOP_ROUTE_OUT)

# setup repair after the global route, on the route's own parasitics (TOP_GRT_REPAIR = 1)
# The flow repairs the top after the tree on the placement estimate, which reads about a quarter of
# the setup loss that the route brings (runs/top_route.rst, The estimate against the route).
if {[env_var_equals TOP_GRT_REPAIR 1]} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    global_route -start_incremental
    repair_timing -setup -setup_margin 0 -repair_tns $::env(TOP_GRT_TNS_PERCENT) -verbose
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    check_placement -verbose
}

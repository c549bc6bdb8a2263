# grid additions
# A database whose grid was built before the channel straps or the rail-end stubs
# (top_post_pdn.tcl) gets them here; on one built with them, the steps add nothing.
source [file join [file dirname [info script]] top_post_pdn.tcl]

# layer capacities
# Run 23's global route kept 1,280 overflow with M2 to M4 a third used and M5 to M7 at 18%, 15%
# and 9%, and the detailed router then left 107,208 violations on M2 to M4 (run 24), three quarters
# of them in the coalescer. The global router's view of M2 to M4 was too generous where pins are
# dense, so the lower layers keep fewer of their tracks and the buses move up to M5 to M7.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.10

# clock root rules
# The tree builder gives each clock root net double width and spacing. Under congestion the
# router drops these rules a few nets at a time and starts its extra iterations again, which kept
# run 19's route going for hours, so the rules are removed before the route.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
utl::report "Clock root rules removed from $cleared nets"

# incremental routes
# After the route the flow always runs an incremental route for power recovery. Without
# -allow_congestion it stopped run 20 with GRT-0116 on the overflow that the first route keeps
# on purpose. Without the repair after the route (TOP_GRT_REPAIR = 0) and without power recovery
# nothing changes the netlist between the route and the end of the step, so the incremental
# routes are left out; the setup repair after the route (TOP_GRT_REPAIR, top_grt_repair.tcl)
# keeps them.
if {![llength [info commands global_route_stock]]} {
    rename global_route global_route_stock
    proc global_route {args} {
        if {("-start_incremental" in $args || "-end_incremental" in $args)
            && $::env(SKIP_INCREMENTAL_REPAIR) && !$::env(RECOVER_POWER) && ![env_var_equals TOP_GRT_REPAIR 1]} {
            utl::report "Incremental route left out: $args"
            return
        }
        # Each incremental route keeps the overflow that the first route keeps on purpose,
        # instead of stopping on it (GRT-0116).
        if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        global_route_stock {*}$args
    }
}

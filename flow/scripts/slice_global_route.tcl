# Global routing overflowed by one or two tracks a cell along the pin edge with the platform's
# 25% derate on every layer (pass 5), while M4 and M5 stayed a third used. The derate is lowered on
# the upper layers more than on M2, whose tracks also serve pin access.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.05

# The detailed router left 7,000 violations in the first 10 um above the pins (pass 7, iteration 7),
# where the pins' via stacks meet the port registers' wiring, so global routing keeps fewer tracks
# there and takes nets that only pass through the band around it.
set block [ord::get_db_block]
set pin_xs {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        lappend pin_xs [expr {[[$bpin getBBox] xMin] / 1000.0}]
    }
}
set band [list [tcl::mathfunc::min {*}$pin_xs] 0 [tcl::mathfunc::max {*}$pin_xs] 10]
foreach {layer adjustment} {M2 0.35 M3 0.30 M4 0.35 M5 0.20} {
    set_global_routing_region_adjustment $band -layer $layer -adjustment $adjustment
}

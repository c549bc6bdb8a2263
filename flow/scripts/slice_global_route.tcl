# Global routing overflowed by one or two tracks a cell along the pin edge with the platform's
# 25% derate on every layer (pass 5), while M4 and M5 stayed a third used. The derate is lowered on
# the upper layers more than on M2, whose tracks also serve pin access.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.05

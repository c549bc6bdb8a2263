# The platform derates every layer by 25%. The top's local nets crowd M2 and M3 beside the slice
# pin edges while the buses leave M6 and M7 half empty, so the upper layers keep more of their tracks.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.05

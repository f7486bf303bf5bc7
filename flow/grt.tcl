# GLOBAL ROUTE CAPACITY
# Lower layers keep room for pin access in the macro channels. M2 carries
# the rails and the cell pins, so it is derated most.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15

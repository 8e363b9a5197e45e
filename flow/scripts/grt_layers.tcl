# LAYER ADJUSTMENT
# With the platform's flat 0.25, the global route filled about half of M2 and
# M3 and a fifth of M4 and M5, and detailed routing stalled on M2 and M3
# (run L2). Derating the lower layers more takes the longer nets up.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.15

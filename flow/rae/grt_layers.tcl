# GLOBAL ROUTE CAPACITY
# The slices take M1 to M6 under their outline, so the top's own nets have those layers only in
# the bands and channels, and M7 everywhere. The west column and the bands are dense, so the
# low layers keep more capacity here than in the slice.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.10

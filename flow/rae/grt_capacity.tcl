# GLOBAL ROUTE LAYERS
# CUGR keeps the lowest signal layer for pin access and routes no wire on it, which left M2
# empty and put every horizontal run on M4 and M6 (17,561 of overflow on the fourth placement,
# all on those two). M1 is named as the lowest layer here, with no capacity, so that M2 carries
# wires (53 of overflow). The detailed router gets M2 back as its lowest layer afterwards
# (grt_post.tcl).
set_routing_layers -signal M1-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M1 1.0

# GLOBAL ROUTE CAPACITY
# The slices take M1 to M6 under their outline, so the top's own nets have those layers only in
# the bands and channels, and M7 everywhere. The west column and the bands are dense, so the
# low layers keep more capacity here than in the slice.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.10

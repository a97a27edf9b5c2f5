# DETAILED ROUTE LAYERS
# Pin access was found with M1 as a routing layer, so it is found again with M2 as the lowest.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
pin_access

# Share of each layer kept from global routing
# The floorplan's setting keeps a quarter of every layer, which left 15 edges over their
# capacity at this density while detailed routing still had room. Keeping 15% leaves none.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15

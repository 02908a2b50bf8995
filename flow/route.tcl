# Capacity kept back for the detailed router. Metal3 and Metal5 carry the RE channels' buses
# east to the lanes, so they keep back little.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1

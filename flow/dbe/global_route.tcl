# Global-route layer adjustments
# Less capacity on Metal2 and Metal3 keeps the crowding out of the detailed router, which then takes under
# half the time of a flat adjustment.
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

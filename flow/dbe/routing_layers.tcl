# Signal layers
# The placer reads layer adjustments from the database, so they are set only at global routing.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

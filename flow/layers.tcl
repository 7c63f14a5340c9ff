# ROUTING LAYERS
# Partitions stop at M5, where the top takes over.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# M2 carries the rails and most pin access, so it keeps more of its tracks free.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3-M5 0.2

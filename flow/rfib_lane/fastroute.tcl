# Lane global-route capacity

# The bank buses (about 530 nets a channel) leave the macros on M4 and come
# down the 8 um bank channels and over the macros on M5 and M6. With the
# platform's 25% on every layer, the router detoured some of them by 250 um
# around the channel mouths. The upper layers carry few pin accesses, so they
# keep 10%.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M6 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

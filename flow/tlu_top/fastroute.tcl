# Global routing layers and capacity
# A tenth of each layer is held back, not the platform's quarter: the top's own cells fill only
# the strips and channels, and the 3 um channel west of the fetch partition needs its tracks.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Global routing layers and their reserve
# M7 and M8 over the partitions carry the spine buses and have few vias
# below them, so they keep only a tenth of their tracks in reserve against a
# quarter on the lower layers.
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7-M8 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

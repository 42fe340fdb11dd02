# Global routing layers and their reserve
# M7 over the partitions carries the spine buses and has few vias below it,
# so it keeps only a tenth of its tracks in reserve against a quarter on the
# lower layers.
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.10
if {$::env(MAX_ROUTING_LAYER) eq "M8"} {
  set_global_routing_layer_adjustment M8 0.10
}
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

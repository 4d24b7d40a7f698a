# Metal2 carries the cells' pin access, so it gets the largest reduction.
set_global_routing_layer_adjustment Metal2 0.65
if { $::env(MAX_ROUTING_LAYER) eq "Metal4" } {
  set_global_routing_layer_adjustment Metal3-Metal4 0.15
} else {
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

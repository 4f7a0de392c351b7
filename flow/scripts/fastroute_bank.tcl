# ============================================================================
# fastroute_bank.tcl
# Global routing layers and capacity of the bank partition
# ============================================================================

# With its port buffers at the north-edge pins, the bank's strip north of
# the middle macro columns overflowed by one track in 8 gcells after timing
# repair at global routing, with the platform's 25% capacity reduction
# (run R7). The bank routes with 20%, as the tag does.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

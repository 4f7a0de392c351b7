# ============================================================================
# fastroute_tag.tcl
# Global routing layers and capacity of the tag partition
# ============================================================================

# The tag's nets between its logic columns cross in the channels between the
# way macros. With the platform's 25% capacity reduction 174 gcells still
# overflowed there (run R3), so the tag routes with 20%.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ============================================================================
# fastroute.tcl : top routing layers, upper clock nets on M6 and M7
# ============================================================================

# Clock nets that reach no register or macro, the upper levels of the
# trees, stay on M6 and M7.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M6-M7

# ============================================================================
# fastroute.tcl : global routing layers and capacity
# ============================================================================

# Metal2 carries most pin access and Metal3 the SRAM pin fan-out.  Keeping
# them lightly loaded halves detailed routing.  Metal2 also carries the
# vertical nets that pass u_tone_a through the west margin, where the ring's
# via stacks stand: at 0.65 that margin overflowed (runs 19, 20 and 23), and
# at 0.50 the same placement routed with none.
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Clock nets keep to Metal3 to Metal5, clear of the pin access on Metal2.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-$::env(MAX_ROUTING_LAYER)

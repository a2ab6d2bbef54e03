# Global routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 carries most pin escapes and Metal3 most short hops, so the router is
# kept well below their capacity there, which shortens detailed routing. The
# vertical layers are eased against the stock settings because the 60 um gaps
# between the macros of a row carry every vertical wire across the stack, and at
# 0.65 on Metal2 and 0.15 on Metal4 three tiles there overflowed.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.15

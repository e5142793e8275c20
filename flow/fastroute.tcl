# ==============================================================================
# fastroute.tcl : global routing layers and capacity
# ==============================================================================

# Signals stay on Metal2 to Metal5. Metal2 keeps the largest reserve for
# pin access. Larger reserves on Metal2 and Metal3 left single gcells at the
# west edge of lane 2's strip, where the FIFO words leave it, over the
# reduced capacity with free tracks beneath.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

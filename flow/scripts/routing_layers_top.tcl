# ==============================================================================
# routing_layers_top.tcl  the top's global-route capacity
# ==============================================================================

source [file join [file dirname [info script]] routing_layers.tcl]

# Metal5 carries no pin access at the top, so it keeps less in hand
set_global_routing_layer_adjustment Metal5 $::env(METAL5_ADJUSTMENT)

# ==============================================================================
# routing_layers.tcl     signal layers and global-route capacity
# ==============================================================================

# Signals end on TopMetal1 at both levels. TopMetal2 carries only the grid.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 and Metal3 hold the pin access, so they keep more spare tracks.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 $::env(METAL3_ADJUSTMENT)
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# TopMetal1 is the only vertical layer over an SRAM, and its tracks are
# laid at the pitch that its wires need (tracks.tcl), so it keeps no
# spare. With 15 % held back, six tiles over the partition's capture
# SRAM kept one track of overflow each after repair.
set_global_routing_layer_adjustment TopMetal1 0.0

# ------------------------------------------------------------------------------
# routing_layers.tcl
# Signal and clock trunk layers, global route capacity
# ------------------------------------------------------------------------------

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_LAYER_ADJUSTMENT)

# Clock trunks take M5 to M7, at a quarter of the resistance of M2 and M3. On
# the lower layers a trunk's wire delay, which does not scale with the corner,
# came to half the tree's delay, and the branches that crossed the die then
# kept their arrival at FF while the local ones sped up. Nets at the clock pins
# stay on the signal layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

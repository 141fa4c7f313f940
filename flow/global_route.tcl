# Global routing layers

# Keep the clock trunk and the upper levels of the trees on M6 and M7
# The router applies the clock range only to clock nets that reach no
# register or macro pin, so the leaf nets keep the signal layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7

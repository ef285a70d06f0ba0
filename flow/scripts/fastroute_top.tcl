# ------------------------------------------------------------------
# fastroute_top.tcl
# Top's global-route layers in the route stage
# ------------------------------------------------------------------

# The top's layers, with TopMetal1 at no capacity so that Metal5 keeps
# its tracks over the macros (run 44)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1
set_global_routing_layer_adjustment TopMetal1 1.0

# Lighter cuts than the placement's. After the tree stage the spine's
# vertical demand spilled over the lanes and the first macro column,
# where no vertical layer has capacity: ten rounds on run 57's tree
# overflowed by 32,835 with the placement's 0.30, 0.30, 0.15 and 0.15,
# and by 6,050 with these (runs/top_route_stage.rst). The placement
# keeps its own, which the placer also reads.
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05

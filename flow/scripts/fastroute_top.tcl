# ------------------------------------------------------------------
# fastroute_top.tcl
# Top's global-route layers in the route stage
# ------------------------------------------------------------------

# The top's layers, with TopMetal1 at no capacity so that Metal5 keeps
# its tracks over the macros (run 44)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1
set_global_routing_layer_adjustment TopMetal1 1.0

# Metal2 and Metal3 are cut harder than the placement's, Metal4 and
# Metal5 less. With 0.15 on Metal2 and Metal3 the global route looked
# clean, but the detailed router found them full where pin access takes
# its share, and its first round left 78,230 markers on an 800 um spine
# (run 67), mostly shorts on Metal2; with these 49,779. The placement
# keeps its own adjustments, which the placer also reads.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05

# ------------------------------------------------------------------
# fastroute.tcl
# Routing layers and global-route capacity
# ------------------------------------------------------------------

# The global router treats the highest routing layer as blocked over any
# macro that obstructs the layer below it, which at the top took Metal5
# away over every bank and lane (run 44). The top therefore gives the
# global router TopMetal1 as well, at no capacity, so that Metal5 keeps
# its tracks over the macros. Pin access and the detailed route stop at
# Metal5 (flow/scripts/route.tcl).
if {$::env(MAX_ROUTING_LAYER) eq "Metal5"} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Crowding Metal2 slows detailed routing most, so the lane's Metal2 is
# cut hardest. Without Metal5, Metal3 is the lane's only free horizontal
# layer and keeps nearly all of its capacity. The top is short of
# capacity rather than of router time: with 0.65 and 0.50 its spine and
# channels overflowed by 466,576, with 0.30 by 294,300 (run 38).
if {$::env(MAX_ROUTING_LAYER) eq "Metal5"} {
  set metal2_adjustment 0.30
  set metal3_adjustment 0.30
} else {
  set metal2_adjustment 0.65
  set metal3_adjustment 0.15
}
set_global_routing_layer_adjustment Metal2 $metal2_adjustment
set_global_routing_layer_adjustment Metal3 $metal3_adjustment
set_global_routing_layer_adjustment Metal4 0.15
if {$::env(MAX_ROUTING_LAYER) eq "Metal5"} {
  set_global_routing_layer_adjustment Metal5 0.15
  set_global_routing_layer_adjustment TopMetal1 1.0
}

# ------------------------------------------------------------------
# fastroute.tcl
# Routing layers and global-route capacity
# ------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Crowding Metal2 slows detailed routing most, so its capacity is cut
# hardest. Without Metal5, Metal3 is the only free horizontal layer and
# keeps nearly all of its capacity.
if {$::env(MAX_ROUTING_LAYER) eq "Metal5"} {
  set metal3_adjustment 0.50
} else {
  set metal3_adjustment 0.15
}
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 $metal3_adjustment
set_global_routing_layer_adjustment Metal4 0.15
if {$::env(MAX_ROUTING_LAYER) eq "Metal5"} {
  set_global_routing_layer_adjustment Metal5 0.15
}

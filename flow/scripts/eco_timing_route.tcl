# ------------------------------------------------------------------
# eco_timing_route.tcl
# Route again after the timing repair
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/5_timing_repair.odb
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Wires taken off
# ------------------------------------------------------------------
# Routed through the old wires of the other nets, the changed nets
# stalled near 6,000 markers (runs 75 to 79). With every wire taken off
# but the old guides kept, 5,646 of 7,404 markers in round 5 lay in one
# 330 um by 140 um window over the page allocator (run 80), where the
# route stage had 112. The top is therefore routed again from a new
# global route of the repaired netlist, as in the route stage.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
utl::info FLW 972 "$unrouted nets lose their wires"

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------
set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $signal_layers
pin_access
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations $::env(ECO_CONGESTION_ITERATIONS) -allow_congestion -verbose \
  -congestion_report_file $reports/5_timing_congestion.rpt
orfs_write_db $results/5_timing_grt.odb

# ------------------------------------------------------------------
# Fill and detailed route
# ------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

set_routing_layers -signal $signal_layers
set route_args [list \
  -output_drc $reports/5_timing_route_drc.rpt \
  -output_maze $results/maze_timing_route.log \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) \
  -drc_report_iter_step 5 \
  -verbose 1]
detailed_route {*}$route_args
utl::info FLW 978 "[drt::detailed_route_num_drvs] router markers"

# The antennas of the new wires are repaired by eco_route.tcl in a session
# of its own. Here the router's state still holds the global route's
# overflow, and after repair_antennas the detailed router stopped on it
# (DRT-0352, run 81).
orfs_write_db $results/5_timing_route.odb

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
  -output_drc $reports/5_timing_drc.rpt \
  -output_maze $results/maze_timing.log \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) \
  -drc_report_iter_step 5 \
  -verbose 1]
detailed_route {*}$route_args
set markers [drt::detailed_route_num_drvs]

# Antennas of the new wires, as in eco_route.tcl
for {set round 0} {$round < $::env(ECO_ROUNDS)} {incr round} {
  if {![check_antennas]} {
    break
  }
  remove_fillers
  repair_antennas
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
  detailed_route {*}$route_args
  set markers [drt::detailed_route_num_drvs]
}

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------
# Markers and antennas left over are counted by the sign-off run, so the
# database is kept and the stage warns.
set problems {}
if {$markers} {
  lappend problems "$markers router markers"
}
set antennas [check_antennas -report_file $reports/5_timing_antennas.rpt]
if {$antennas} {
  lappend problems "$antennas nets break an antenna rule"
}
if {![design_is_routed]} {
  lappend problems "some nets are not routed"
}
if {[llength $problems]} {
  utl::warn FLW 973 "kept with [join $problems {; }]"
}

report_design_area
orfs_write_db $results/5_timing.odb
orfs_write_sdc $results/5_timing.sdc

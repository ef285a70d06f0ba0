# ------------------------------------------------------------------
# route.tcl
# Global route, repair, fill and detailed route
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] corner_rc.tcl]

# The port budgets are taken against a register near the mean clock
# arrival, which is found with the wires of the placement estimated.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set reports $::env(REPORTS_DIR)

# A level's own steps go in PRE_GLOBAL_ROUTE_TCL, ahead of the global
# route, and in PRE_DETAIL_ROUTE_TCL, once the fill cells are placed.
source_step_tcl PRE GLOBAL_ROUTE

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------
# Pin access and the detailed route use the level's signal layers. The
# global router may get more (flow/scripts/fastroute.tcl).
set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $signal_layers
pin_access
source $::env(FASTROUTE_TCL)

# Any overflow left after the rip-up rounds stops the stage, unless the
# level allows violations (ROUTE_ALLOW_VIOLATIONS) for a first pass to
# GDS, whose sign-off run then counts them.
set allow_violations [env_var_equals ROUTE_ALLOW_VIOLATIONS 1]
set congestion_args {}
if {$allow_violations} {
  set congestion_args -allow_congestion
}

# A level whose late rip-up rounds only trade overflow for detours can
# stop earlier (ROUTE_CONGESTION_ITERATIONS) and leave the rest to the
# detailed router.
set rounds 30
if {[env_var_exists_and_non_empty ROUTE_CONGESTION_ITERATIONS]} {
  set rounds $::env(ROUTE_CONGESTION_ITERATIONS)
}
global_route -congestion_iterations $rounds -verbose {*}$congestion_args \
  -congestion_report_file $reports/5_congestion.rpt
estimate_parasitics -global_routing

puts "Global route before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------
# Each repair moves cells, and only the nets that legalization touched are
# routed again. Legalization takes the level's reach from the placement
# stage, since a wire buffer on a long route can land far from any free row.
set placement_args {}
if {[env_var_exists_and_non_empty DETAIL_PLACEMENT_ARGS]} {
  set placement_args $::env(DETAIL_PLACEMENT_ARGS)
}

proc reroute_moved {report} {
  global_route -start_incremental
  detailed_placement {*}$::placement_args
  global_route -end_incremental {*}$::congestion_args \
    -congestion_report_file $::reports/$report
  estimate_parasitics -global_routing
}

proc repair_round {suffix} {
  repair_design_helper
  reroute_moved 5_congestion_design$suffix.rpt
  repair_timing_helper
  reroute_moved 5_congestion_timing$suffix.rpt
}

# The ratios get a margin of 20%, because a diode that only the detailed
# route shows to be needed costs another detailed route. The command resets
# the router's congestion setting, so a level that allows overflow passes it
# again; without it the reroute of the diodes' nets tries to clear every
# overflow left by the global route (run 63).
#
# The diodes leave the estimator's state behind the netlist, and a repair
# after them stops on EST-0104 unless the parasitics are estimated from the
# placement first (run 65, and a probe on run 64's database).
proc repair_antenna_rules {} {
  repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT) -ratio_margin 20 \
    {*}$::congestion_args
  check_placement -verbose
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}

# A level can take its antennas ahead of the repairs, so that the repairs
# see the diodes and the jumpers' detours (ROUTE_ANTENNAS_FIRST), and can
# repair again once the hold buffers are legalized (ROUTE_REPAIR_ROUNDS).
# In run 64 the top lost 4.9 ns between the last repair and the end of
# the antenna repair.
set antennas_first [env_var_equals ROUTE_ANTENNAS_FIRST 1]
set repair_rounds 1
if {[env_var_exists_and_non_empty ROUTE_REPAIR_ROUNDS]} {
  set repair_rounds $::env(ROUTE_REPAIR_ROUNDS)
}

if {$antennas_first} {
  repair_antenna_rules
}
repair_round ""
for {set round 2} {$round <= $repair_rounds} {incr round} {
  repair_round _$round
}
if {!$antennas_first} {
  repair_antenna_rules
}

puts "Global route after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------
# Fill cells go in before the detailed route, so that the router sees
# their shapes. The kit's decap cells break M1.b, so FILL_CELLS holds
# plain fill only.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
source_step_tcl PRE DETAIL_ROUTE

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------
set_routing_layers -signal $signal_layers
set route_args [list \
  -output_drc $reports/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -drc_report_iter_step 5 \
  -verbose 1]
detailed_route {*}$route_args

# A net that still breaks an antenna rule gets its diode only once the
# fill around it is taken out. The fill goes back before routing again.
set round 0
while {[check_antennas] && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  remove_fillers
  repair_antennas
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route {*}$route_args
  incr round
}

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------
# Router markers, antenna violations or an open net stop the stage, and
# the database is kept as 5_route-failed.odb. A level that allows
# violations keeps its database as 5_route.odb with a warning.
set problems {}
set markers [drt::detailed_route_num_drvs]
if {$markers} {
  lappend problems "$markers router markers"
}
set antennas [check_antennas -report_file $reports/5_antennas.rpt]
if {$antennas} {
  lappend problems "$antennas nets break an antenna rule"
}
if {![design_is_routed]} {
  lappend problems "some nets are not routed"
}
if {[llength $problems] && $allow_violations} {
  utl::warn FLW 941 "kept with [join $problems {; }]"
} elseif {[llength $problems]} {
  orfs_write_db $::env(RESULTS_DIR)/5_route-failed.odb
  utl::error FLW 940 [join $problems "; "]
}

# ------------------------------------------------------------------
# Reports and save
# ------------------------------------------------------------------
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

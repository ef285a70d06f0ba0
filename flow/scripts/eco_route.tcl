# ------------------------------------------------------------------
# eco_route.tcl
# Antenna and marker repair on the routed database
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# The timing ECO's route reuses this stage (ECO_SOURCE and ECO_TARGET).
set eco_source 5_route
set eco_target 5_eco
if {[env_var_exists_and_non_empty ECO_SOURCE]} {
  set eco_source $::env(ECO_SOURCE)
  set eco_target $::env(ECO_TARGET)
}
read_db $::env(RESULTS_DIR)/$eco_source.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set reports $::env(REPORTS_DIR)

set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $signal_layers
set route_args [list \
  -output_drc $reports/${eco_target}_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_$eco_target.log \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) \
  -verbose 1]

set antennas_before [check_antennas -report_file $reports/${eco_target}_antennas_before.rpt]
utl::info FLW 960 "routed database: $antennas_before nets break an antenna rule"

# ------------------------------------------------------------------
# Antennas and markers
# ------------------------------------------------------------------
# The route stage repaired antennas on the global route only, and the
# detailed wires then took other layers, so diodes are added here
# against them. Fill is taken out first, so that a diode finds a site
# beside its gate. Each round routes the changed nets again and works on
# the markers left by the route stage.
set markers -1
for {set round 0} {$round < $::env(ECO_ROUNDS)} {incr round} {
  if {[check_antennas]} {
    remove_fillers
    repair_antennas
    filler_placement $::env(FILL_CELLS)
    check_placement -verbose
    global_connect
  } elseif {$markers == 0} {
    break
  }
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
set antennas [check_antennas -report_file $reports/${eco_target}_antennas.rpt]
if {$antennas} {
  lappend problems "$antennas nets break an antenna rule"
}
if {![design_is_routed]} {
  lappend problems "some nets are not routed"
}
if {[llength $problems]} {
  utl::warn FLW 961 "kept with [join $problems {; }]"
}

report_design_area
orfs_write_db $::env(RESULTS_DIR)/$eco_target.odb
orfs_write_sdc $::env(RESULTS_DIR)/$eco_target.sdc

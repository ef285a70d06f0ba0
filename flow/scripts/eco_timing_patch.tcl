# ------------------------------------------------------------------
# eco_timing_patch.tcl
# Second timing repair, changed nets routed alone
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_timing.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] corner_rc.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# Layer capacitance of the changed nets, as in eco_timing.tcl
set layer_rc {
  Metal2 2.53519e-03 1.62e-04
  Metal3 1.54329e-03 1.91e-04
  Metal4 6.31424e-04 1.83e-04
  Metal5 6.84051e-04 1.93e-04
}
foreach {corner scale} {slow 1.12 fast 0.88} {
  if {$corner ni $::env(CORNERS)} {
    continue
  }
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}] -corner $corner
  }
}

remove_fillers
set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $signal_layers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
estimate_parasitics -global_routing

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/5_timing_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/5_timing_$corner.spef
}
set_dont_use $::env(DONT_USE_CELLS)

proc report_timing_state {title} {
  puts "$title"
  foreach corner $::env(CORNERS) {
    utl::info FLW 971 [format "%-4s  setup WNS %7.3f TNS %8.3f  hold WNS %7.3f TNS %8.3f ns" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}
report_timing_state "Extracted, before repair"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------
# The whole-top route after the first repair gave the write path's long
# nets new lengths (run 82: -0.81 ns at a bank's A_DIN, where a
# sg13g2_nand2_1 drove 0.26 pF), so setup and hold are repaired once
# more on that route's parasitics. Only the nets that the repair changes
# lose their wires this time, because a few hundred changed nets can be
# routed through the finished route where some 4,500 could not.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc design_state {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  set insts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [list $nets $insts]
}

lassign [design_state] nets_before insts_before

set placement_args {}
if {[env_var_exists_and_non_empty DETAIL_PLACEMENT_ARGS]} {
  set placement_args $::env(DETAIL_PLACEMENT_ARGS)
}
repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns 100 -match_cell_footprint -skip_buffer_removal -verbose
detailed_placement {*}$placement_args
global_route -end_incremental -allow_congestion \
  -congestion_report_file $reports/5_patch_congestion.rpt
check_placement -verbose
report_timing_state "After repair, changed nets on the global route"

# ------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------
lassign [design_state] nets_after insts_after
set changed [dict create]
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set changed $name 1
  }
}
set moved 0
dict for {name state} $insts_after {
  if {[dict exists $insts_before $name] && [dict get $insts_before $name] eq $state} {
    continue
  }
  incr moved
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] 1
    }
  }
}
set unrouted 0
foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
utl::info FLW 972 "[dict size $changed] nets changed by $moved new, resized or moved cells; $unrouted lose their wires"

# ------------------------------------------------------------------
# Fill and detailed route
# ------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

set_routing_layers -signal $signal_layers
detailed_route -output_drc $reports/5_patch_route_drc.rpt \
  -output_maze $results/maze_patch_route.log \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) \
  -drc_report_iter_step 5 \
  -verbose 1
utl::info FLW 978 "[drt::detailed_route_num_drvs] router markers"

# The antennas of the changed nets are repaired by eco_route.tcl in a
# session of its own.
orfs_write_db $results/5_patch_route.odb

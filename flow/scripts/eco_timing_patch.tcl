# ------------------------------------------------------------------
# eco_timing_patch.tcl
# Second timing repair, changed nets routed alone
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# A later patch can take an earlier one's result (ECO_SOURCE, ECO_TARGET).
set eco_source 5_timing
set eco_target 5_patch
if {[env_var_exists_and_non_empty ECO_SOURCE]} {
  set eco_source $::env(ECO_SOURCE)
  set eco_target $::env(ECO_TARGET)
}
read_db $::env(RESULTS_DIR)/$eco_source.odb

# A pass can also route nets again without a repair (ECO_REPAIR=0), so
# that the repair of the next pass reads them extracted.
set repair [expr {![env_var_equals ECO_REPAIR 0]}]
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
  read_spef -corner $corner $results/${eco_source}_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/${eco_source}_$corner.spef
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

# ------------------------------------------------------------------
# Setup and hold
# ------------------------------------------------------------------
# Setup and hold come first. The hand sizing below leaves the estimator
# with nets that it takes as invalid, and repair_timing then stops on
# EST-0104 (run 85), unless a buffer insertion came in between.
if {$repair} {
  repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -repair_tns 100 -match_cell_footprint -skip_buffer_removal -verbose
}

# ------------------------------------------------------------------
# Slew and capacitance
# ------------------------------------------------------------------
# repair_design counts antenna diodes against the fanout limit (run 74),
# so the drivers of nets over their slew or capacitance limit at the slow
# corner are taken in hand. A driver is given the next drive strength of
# its own cell, whose output limit is twice as large, and a driver with
# none larger gets a sg13g2_buf_4 beside it. Macro and lane outputs are
# left alone.
proc limit_drivers {} {
  sta::redirect_string_begin
  report_check_types -scenes slow -max_slew -max_capacitance -violators -no_line_splits
  set text [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)$} [string trim $line] -> name]} {
      continue
    }
    set pin [get_pins -quiet [list $name]]
    if {$pin eq ""} {
      set pin [get_ports -quiet [list $name]]
    }
    if {$pin eq ""} {
      utl::error FLW 979 "violating pin $name not found"
    }
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      if {[string match sg13g2_* [get_property $cell ref_name]]} {
        dict set drivers [get_full_name $cell] [list $cell [get_full_name $net]]
      } else {
        dict set ::other_drivers [get_full_name $cell] 1
      }
    }
  }
  return $drivers
}

proc stronger_cell {master} {
  if {![regexp {^(sg13g2_\w+)_(\d+)$} $master -> base size]} {
    return ""
  }
  foreach larger {2 4 8 16} {
    if {$larger > $size && [get_lib_cells -quiet */${base}_$larger] ne ""} {
      return ${base}_$larger
    }
  }
  return ""
}

# insert_buffer places its buffer through the legalizer, which stops on
# an empty grid (SIGFPE) unless detailed placement has run once in the
# session.
set placement_args {}
if {[env_var_exists_and_non_empty DETAIL_PLACEMENT_ARGS]} {
  set placement_args $::env(DETAIL_PLACEMENT_ARGS)
}
detailed_placement -incremental {*}$placement_args

set other_drivers [dict create]
set resized 0
set buffered 0
set passes [expr {$repair ? {1 2 3} : {}}]
foreach pass $passes {
  set drivers [limit_drivers]
  if {[dict size $drivers] == 0} {
    break
  }
  dict for {name entry} $drivers {
    lassign $entry cell net
    set master [get_property $cell ref_name]
    set larger [stronger_cell $master]
    if {$larger ne ""} {
      replace_cell $cell $larger
      incr resized
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    incr buffered
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_limit_buffer$buffered -net_name eco_limit_net$buffered
  }
}
set left [dict size [limit_drivers]]
utl::info FLW 981 "slew and capacitance: $resized drivers sized up, $buffered buffered, $left left"
if {[dict size $other_drivers] > 0} {
  utl::warn FLW 980 "[dict size $other_drivers] macro or lane drivers over a limit: [lrange [dict keys $other_drivers] 0 9]"
}

# Legalization places only the new and resized cells. A full
# legalization shifted 1,375 cells in run 83, nearly all inside the page
# allocator's full window, where the router then converged slowly.
detailed_placement -incremental {*}$placement_args

# Incremental legalization keeps a cell's orientation, and the resizer
# makes its cells in R0, so run 84 left 11 hold buffers upside down in
# flipped rows, each shorting VDD to VSS on Metal1. Every cell takes the
# orientation of its row.
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set flipped 0
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]] || ![$inst isPlaced]} {
    continue
  }
  set y [lindex [$inst getLocation] 1]
  if {![dict exists $row_orient $y]} {
    utl::error FLW 986 "[$inst getName] stands on no row"
  }
  set orient [$inst getOrient]
  set wanted [expr {[dict get $row_orient $y] eq "MX" ? {MX R180} : {R0 MY}}]
  if {$orient ni $wanted} {
    set location [$inst getLocation]
    $inst setOrient [dict get {R0 MX MX R0 MY R180 R180 MY} $orient]
    $inst setLocation {*}$location
    incr flipped
  }
}
utl::info FLW 987 "$flipped cells turned to their row's orientation"

# ------------------------------------------------------------------
# Nets routed again
# ------------------------------------------------------------------
# The nets of the router markers left on the source route (run 82: six
# Metal5 shorts between signal nets) are routed again. Kept on their
# old guides in run 84 they met again at two of the places, so each gets
# new guides from the incremental global route, which takes a net whose
# driver is connected again as changed. This comes after the repair,
# which stops on EST-0104 once a driver has been connected again in the
# session (run 85).
set marker_report $reports/${eco_source}_drc.rpt
if {![file exists $marker_report]} {
  utl::error FLW 982 "$marker_report not found"
}
set channel [open $marker_report r]
set reroute_nets [dict create]
foreach line [split [read $channel] \n] {
  if {![string match "*srcs:*" $line]} {
    continue
  }
  foreach source [regexp -all -inline {net:\S+} $line] {
    set net [$block findNet [string range $source 4 end]]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute_nets [$net getName] 1
    }
  }
}
close $channel
utl::info FLW 983 "[dict size $reroute_nets] nets with router markers on the source route"

# Nets that the source route took far round (run 84: a 620 um net in 2.9
# mm of wire after its load was resized, 2.69 ns late at a bank's A_DIN)
# are routed again from new guides as well. The wire's length is read
# from its extracted capacitance at about 0.19 fF/um, the fitted figure
# of Metal3 to Metal5.
#
# A repair pass keeps them as they are: routed again from new guides,
# 73 of run 84's 81 such nets came back as long (run 85), and the repair
# has already sized their drivers for the extracted length.
set dbu [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]
set detoured 0
foreach net [expr {$repair ? {} : [get_nets *]}] {
  set length [expr {[$net wire_capacitance $scene max] / 0.19e-15}]
  if {$length < 300} {
    continue
  }
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net isSpecial] || [$db_net getWire] eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$db_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    continue
  }
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  if {$length > 2 * $span + 300} {
    dict set reroute_nets [$db_net getName] 1
    incr detoured
  }
}
utl::info FLW 984 "$detoured nets routed over twice their span and 300 um"


foreach name [dict keys $reroute_nets] {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
}
global_route -end_incremental -allow_congestion \
  -congestion_report_file $reports/${eco_target}_congestion.rpt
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

dict for {name value} $reroute_nets {
  dict set changed $name 1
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
detailed_route -output_drc $reports/${eco_target}_route_drc.rpt \
  -output_maze $results/maze_${eco_target}_route.log \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) \
  -drc_report_iter_step 5 \
  -verbose 1
utl::info FLW 978 "[drt::detailed_route_num_drvs] router markers"

# The antennas of the changed nets are repaired by eco_route.tcl in a
# session of its own.
orfs_write_db $results/${eco_target}_route.odb

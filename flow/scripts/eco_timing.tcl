# ------------------------------------------------------------------
# eco_timing.tcl
# Timing repair on the routed database's extracted parasitics
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] corner_rc.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# Layer capacitance of the nets that the repair changes, fitted to the
# kit's extraction as in route_top.tcl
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

# ------------------------------------------------------------------
# Incremental global route
# ------------------------------------------------------------------
# The resizer estimates each net that it changes on the global route, and
# the router takes the changed nets incrementally from the guides that the
# database holds. Without the router started the first resize crashed in
# its callback. Fill comes out first, since the estimator stops on a
# netlist changed after its estimate (EST-0104).
remove_fillers
set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $signal_layers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
estimate_parasitics -global_routing

# ------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------
# Every net keeps its extracted parasitics until the repair changes it.
# The constraints are read between two reads of the parasitics, as in
# finish.tcl, so that the port budgets see the extracted clock arrivals.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/5_eco_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/5_eco_$corner.spef
}
set_dont_use $::env(DONT_USE_CELLS)

proc report_timing_state {title} {
  puts "$title"
  foreach corner $::env(CORNERS) {
    utl::info FLW 971 [format "%-4s  setup WNS %7.3f TNS %8.3f  hold WNS %7.3f TNS %8.3f ns" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout
}
report_timing_state "Extracted, before repair"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# ------------------------------------------------------------------
# Clock leaf buffers far from their registers
# ------------------------------------------------------------------
# Some leaf buffers of the reorderer's gated clocks lay up to 1.2 mm from
# the four to six registers that they drive (run 73), and the wire gave
# those clock pins up to 281 ps of slew at the typical corner. Such a
# buffer moves to the middle of its registers, so that the long wire lies
# ahead of it, where no register sees its slew.
set leaf_reach [ord::microns_to_dbu 200]
set moved_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  set xs {}
  set ys {}
  set leaf 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match sg13g2_antenna* [$master getName]]} {
      continue
    } elseif {![$master isSequential]} {
      set leaf 0
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {!$leaf || $driver eq "NULL" || ![llength $xs]} {
    continue
  }
  set driver_master [$driver getMaster]
  if {![string match sg13g2_buf_* [$driver_master getName]]} {
    continue
  }
  lassign [[$driver findITerm X] getAvgXY] found driver_x driver_y
  set reach 0
  foreach x $xs y $ys {
    set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  if {$reach <= $leaf_reach} {
    continue
  }
  set middle_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$driver_master getWidth] / 2}]
  set middle_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$driver_master getHeight] / 2}]
  $driver setLocation $middle_x $middle_y
  incr moved_leaves
}
utl::info FLW 974 "$moved_leaves clock leaf buffers moved to their registers"

# Clock port buffers
# The first buffers of clk_w and clk_n stood about 900 um from their
# ports on the north edge, so the port's driver in the constraints
# (sg13g2_buf_4) drove that wire, and the buffer's output came 0.54 ns
# after the clock edge at the slow corner (run 73). Each moves beside its
# port, where the tree stage places scan_clk's buffer.
foreach port {clk_w clk_n} {
  set bterm [$block findBTerm $port]
  set buffers {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {[llength $buffers] != 1} {
    utl::error FLW 976 "$port drives [llength $buffers] buffers, not one"
  }
  set buffer [lindex $buffers 0]
  set port_box [$bterm getBBox]
  set core_box [$block getCoreArea]
  set x [expr {([$port_box xMin] + [$port_box xMax]) / 2 - [[$buffer getMaster] getWidth] / 2}]
  set y [expr {[$core_box yMax] - 2 * [[$buffer getMaster] getHeight]}]
  $buffer setLocation $x $y
  utl::info FLW 977 "[$buffer getName] moved beside port $port"
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------
# Slew and capacitance first, then setup and hold. Legalization takes
# the placement stage's reach, and only the nets that it touched are
# routed again. The parasitics are not estimated again afterwards, since
# that would replace the extracted ones of every net.
set placement_args {}
if {[env_var_exists_and_non_empty DETAIL_PLACEMENT_ARGS]} {
  set placement_args $::env(DETAIL_PLACEMENT_ARGS)
}

proc legalize {report} {
  detailed_placement {*}$::placement_args
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::reports/$report
}

# The resizer also counts antenna diodes as loads against the library's
# fanout limit of 8, which set_max_fanout on the design did not raise,
# so it buffers some nets that are over it only with their diodes (113
# in run 74, none over 8 without them). The setup repair below takes back
# what those buffers cost.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) \
  -match_cell_footprint -verbose
legalize 5_timing_congestion_design.rpt

# The antenna stage put its diodes on some 550 nets after their global
# route, whose trees therefore miss those pins, and the resizer stops on
# such a net when it buffers it (run 119: RSZ-0074 at u_reorderer/_1024_,
# a route to 6 of its 8 pins). Those nets are not buffered by the setup
# and hold repair, and their drivers can still be sized. The lane edge
# diodes came before the global route and are left out.
set diode_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_antennanp" || [string match lane_diode_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  if {$net ne "NULL"} {
    lappend diode_nets [$net getName]
  }
}
set held_nets {}
foreach name [lsort -unique $diode_nets] {
  set net [sta::find_net $name]
  if {$net eq "NULL" || $net eq ""} {
    utl::error FLW 1066 "diode net $name is not in the timing network"
  }
  lappend held_nets $net
}
set_dont_touch $held_nets
utl::info FLW 1067 "[llength $held_nets] nets with antenna diodes held from buffering"

# Buffer removal stops in the global router on a merged net that it does
# not hold (GRT-0013), so the repair keeps every buffer.
global_route -start_incremental
repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns 100 -match_cell_footprint -skip_buffer_removal -verbose
legalize 5_timing_congestion_timing.rpt
unset_dont_touch $held_nets
check_placement -verbose
report_timing_state "After repair, changed nets on the global route"

report_design_area
orfs_write_db $results/5_timing_repair.odb

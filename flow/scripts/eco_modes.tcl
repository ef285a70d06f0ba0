# ------------------------------------------------------------------
# eco_modes.tcl
# Timing repair of one sign-off mode on the routed top
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# One session times one mode (ECO_MODE), because the port budgets of a
# mode refer to a register's clock pin, and the SDC helper that sets
# them refuses a second mode's budgets on the same ports. The sessions
# run in turn on one database: a repair of wideband, narrowband and
# shift, then a check of wideband and narrowband with no edits
# (ECO_REPAIR=0), so that no mode is left to a session that does not
# time it. The last session also routes the nets that any of them
# changed (ECO_ROUTE=1).
set mode       $::env(ECO_MODE)
set eco_source $::env(ECO_SOURCE)
set eco_target $::env(ECO_TARGET)
set extraction $::env(ECO_EXTRACTION)
set route      [env_var_equals ECO_ROUTE 1]
set repair     [expr {![env_var_equals ECO_REPAIR 0]}]
set results    $::env(RESULTS_DIR)
set reports    $::env(REPORTS_DIR)
read_db $results/$eco_source.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] corner_rc.tcl]

# Layer capacitance of the changed nets, as in eco_timing.tcl
set layer_rc {
  Metal2 2.53519e-03 1.62e-04
  Metal3 1.54329e-03 1.91e-04
  Metal4 6.31424e-04 1.83e-04
  Metal5 6.84051e-04 1.93e-04
}
foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}] -corner $corner
  }
}

remove_fillers
set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $signal_layers
# The sessions before the routing one write no global route, so every
# session estimates new nets from their placement.
if {$route} {
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
}
estimate_parasitics -placement

# ------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------
# Every unchanged net keeps the extraction of the source route
# (ECO_EXTRACTION). New nets and those that an earlier session changed
# are estimated from their placement, since their wires are only routed
# again in the last session. An inserted buffer leaves the old name on
# the driver's short net, which the extraction would otherwise give its
# old wire: in run 112 the lane clock gates' nets kept 111 fF, so the
# narrowband and shift sessions saw the lanes 0.3 ns late and added 99
# hold buffers that the wideband session had not needed.
proc read_extraction {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_EXTRACTION)_$corner.spef
  }
}

proc earlier_changes {} {
  set names {}
  set source_list $::env(RESULTS_DIR)/$::env(ECO_SOURCE)_changed.nets
  if {[file exists $source_list]} {
    set channel [open $source_list r]
    foreach name [split [string trim [read $channel]] \n] {
      if {$name ne "" && [$::block findNet $name] ne "NULL"} {
        lappend names $name
      }
    }
    close $channel
  }
  return $names
}

proc estimate_changed_nets {} {
  set names [earlier_changes]
  foreach name $names {
    set net [sta::find_net $name]
    if {$net eq "NULL" || $net eq ""} {
      utl::error FLW 1049 "changed net $name is not in the timing network"
    }
    est::estimate_parasitic_net $net
  }
  utl::info FLW 1045 "[llength $names] nets changed by earlier sessions estimated from their placement"
}
set mode_files [dict create \
  wideband   {wideband.sdc functional_case.sdc} \
  narrowband {narrowband.sdc functional_case.sdc} \
  shift      {shift.sdc}]
if {![dict exists $mode_files $mode]} {
  utl::error FLW 1020 "unknown mode $mode"
}
read_extraction
set ::clock_tree_built 1
foreach file [dict get $mode_files $mode] {
  read_sdc $::env(TOP_SDC_DIR)/$file
}
read_extraction
estimate_changed_nets
set_dont_use $::env(DONT_USE_CELLS)

proc report_timing_state {title} {
  puts "$title"
  foreach corner $::env(CORNERS) {
    utl::info FLW 1021 [format "%-10s %-4s  setup WNS %7.3f TNS %8.3f  hold WNS %7.3f TNS %8.3f ns" $::mode $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}
report_timing_state "Extracted, before repair"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# ------------------------------------------------------------------
# Design state
# ------------------------------------------------------------------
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

proc location_of {cell} {
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc arrival_rise {pin} {
  return [get_property $pin arrival_max_rise]
}

# insert_buffer places its buffer through the legalizer, which stops on
# an empty grid (SIGFPE) unless detailed placement has run once in the
# session.
set placement_args {}
if {[env_var_exists_and_non_empty DETAIL_PLACEMENT_ARGS]} {
  set placement_args $::env(DETAIL_PLACEMENT_ARGS)
}
detailed_placement -incremental {*}$placement_args

# ------------------------------------------------------------------
# Lane clock gates
# ------------------------------------------------------------------
# Each lane's clock gate (sg13g2_slgcp_1) drove the lane's clock pin
# through 0.5 mm of wire, 111 fF, with a 0.70 ns rising slew at the slow
# corner. Its rise was then 0.10 ns slower than its fall, which took that
# much from clk_dp's high phase inside every lane (run 108: 4.886 ns at
# the farthest lane sink, 5.019 ns at the switch output). Two buffers
# beside the gate now drive the wire. A single sg13g2_buf_8 gave a
# 5.000 ns high phase at the lane pin, but clocked the lanes 0.29 ns
# earlier and took clk_dp's skew to 0.928 ns (run 111), so a slower
# first stage brings the rising arrival back. Of the pairs tried, the one
# whose rise lies from 0.05 ns before the old arrival to 0.005 ns after
# it and whose high phase is nearest the lane's target is kept, or else
# the one nearest that window. A later lane would take clk_dp's
# insertion up.
#
# The lane's own tree changes the high phase between its clock port and
# its registers by -0.091 to +0.045 ns at the slow corner (run 116,
# LANE_PHASE_FILE from flow/scripts/lane_phase.tcl), so the target is
# the high phase at the lane pin that leaves the shortest phase inside
# the lane longest.
set lane_high 5.0
if {[env_var_exists_and_non_empty LANE_PHASE_FILE]} {
  set channel [open $::env(LANE_PHASE_FILE) r]
  set lane_changes [dict create]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(shortest|longest) (\S+) } $line -> kind value]} {
      dict set lane_changes $kind $value
    }
  }
  close $channel
  if {![dict exists $lane_changes shortest] || ![dict exists $lane_changes longest]} {
    utl::error FLW 1063 "$::env(LANE_PHASE_FILE) gives no range of the lane's high phase change"
  }
  set lane_high [expr {5.0 - ([dict get $lane_changes shortest] + [dict get $lane_changes longest]) / 2.0}]
  utl::info FLW 1064 [format "lane clock pins: high phase target %.3f ns" $lane_high]
}
if {$repair && $mode eq "wideband"} {
  set lane_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == deint_lane" *] -filter "lib_pin_name == clk"]
  foreach lane_pin $lane_pins {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $lane_pin] -filter "direction == output"]
    set gate [get_cells -quiet -of_objects $driver]
    if {[llength $gate] != 1 || [get_property $gate ref_name] ne "sg13g2_slgcp_1"} {
      utl::warn FLW 1022 "[get_full_name $lane_pin] is not driven by a lane clock gate, left alone"
      continue
    }
    set old_rise [arrival_rise $lane_pin]
    set old_high [expr {[get_property $lane_pin arrival_max_fall] - $old_rise}]
    set final [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $lane_pin] \
      -location [location_of $gate] -buffer_name lane_clock_buffer -net_name lane_clock_net]
    set first [insert_buffer -buffer_cell sg13g2_buf_2 \
      -load_pins [get_pins -of_objects $final -filter "direction == input"] \
      -location [location_of $gate] -buffer_name lane_clock_stage -net_name lane_clock_stage_net]
    set best ""
    foreach last {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
      replace_cell $final $last
      foreach lead {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
        replace_cell $first $lead
        set rise [arrival_rise $lane_pin]
        set high [expr {[get_property $lane_pin arrival_max_fall] - $rise}]
        set shift [expr {max($old_rise - 0.05 - $rise, $rise - $old_rise - 0.005, 0.0)}]
        utl::info FLW 1023 [format "%s %s and %s: rise %.3f ns (was %.3f), high phase %.3f ns (was %.3f)" \
          [get_full_name $lane_pin] $lead $last $rise $old_rise $high $old_high]
        set score [expr {$shift == 0.0 ? abs($high - $lane_high) : 1.0 + $shift}]
        if {$best eq "" || $score < [lindex $best 0]} {
          set best [list $score $lead $last $rise $high]
        }
      }
    }
    lassign $best score lead last rise high
    replace_cell $first $lead
    replace_cell $final $last
    utl::info FLW 1024 [format "%s: %s and %s, rise %.3f ns (was %.3f), high phase %.3f ns (was %.3f)" \
      [get_full_name $lane_pin] $lead $last $rise $old_rise $high $old_high]
  }
}

# ------------------------------------------------------------------
# Forwarded clock
# ------------------------------------------------------------------
# clk_dp_out left 0.349 ns after the mean arrival at the port registers
# (run 108's clock check, tolerance 0.3 ns), behind a sg13g2_buf_1 port
# buffer. The buffer takes the size whose arrival lies nearest to
# ECO_FORWARD_EARLIER ns before its old one.
if {$repair && $mode eq "wideband" && [env_var_exists_and_non_empty ECO_FORWARD_EARLIER]} {
  set port_net [[[ord::get_db_block] findBTerm clk_dp_out] getNet]
  set port_driver [get_pins -quiet -of_objects [get_nets [$port_net getName]] -filter "direction == output"]
  set buffer [get_cells -quiet -of_objects $port_driver]
  if {[llength $buffer] != 1 || ![string match sg13g2_buf_* [get_property $buffer ref_name]]} {
    utl::error FLW 1025 "clk_dp_out is not driven by one buffer"
  }
  set old_master [get_property $buffer ref_name]
  set old_rise [arrival_rise $port_driver]
  set wanted [expr {$old_rise - $::env(ECO_FORWARD_EARLIER)}]
  set best [list $old_master $old_rise]
  foreach size {2 4 8 16} {
    replace_cell $buffer sg13g2_buf_$size
    set rise [arrival_rise $port_driver]
    utl::info FLW 1026 [format "clk_dp_out buffer sg13g2_buf_%d: %.3f ns, %.3f ns wanted" $size $rise $wanted]
    if {abs($rise - $wanted) < abs([lindex $best 1] - $wanted)} {
      set best [list sg13g2_buf_$size $rise]
    }
  }
  replace_cell $buffer [lindex $best 0]
  utl::info FLW 1027 [format "clk_dp_out buffer %s to %s, %.3f to %.3f ns" $old_master [lindex $best 0] $old_rise [lindex $best 1]]
}
report_timing_state "Clock edits"

# ------------------------------------------------------------------
# Setup by useful skew
# ------------------------------------------------------------------
# The page allocator's used registers capture 0.5 ns before the search
# registers launch, across two taps of the spine (run 108: -0.096 ns at
# used[0]). Each patch pass repaired the data path on the estimate of
# the nets that it changed, and the route of those nets in the crowded
# allocator took the gain back. A register under ECO_SKEW_TARGET gets a
# delay cell on its own clock pin instead: two short new nets beside the
# register, whose estimate is close to their route. The cell steps up
# from sg13g2_buf_2 while the paths that the register launches keep
# ECO_SKEW_TARGET and its inputs keep the hold margin at both corners.
#
# A step is skipped when it leaves the pin's shorter clock phase under
# 5.0 ns and shorter than before, or clocks the register after the
# latest register of the top before the pass. The delay cells fall up to
# 0.08 ns slower than they rise at the leaf's slew, so the
# sg13g2_dlygate4sd2_1 on used[38] left it a 4.789 ns phase and made it
# clk_dp's latest sink (run 112). A 0.02 ns allowance below a phase
# already under 5.0 ns still took a skewed register to 4.862 ns on the
# estimate (run 115).
set skew_target 0.0
if {[env_var_exists_and_non_empty ECO_SKEW_TARGET]} {
  set skew_target $::env(ECO_SKEW_TARGET)
}
set hold_margin $::env(HOLD_SLACK_MARGIN)
set skew_cells {sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set phase_clock [expr {$mode eq "shift" ? "scan_clk" : "clk_dp"}]
set phase_period [get_property [get_clocks $phase_clock] period]

proc shortest_phase {pin} {
  set high [expr {[get_property $pin arrival_max_fall] - [get_property $pin arrival_max_rise]}]
  return [expr {min($high, $::phase_period - $high)}]
}

# Only registers of the mode's main clock count: the clock switch's own
# synchronizers capture on clk_w's and clk_n's falling edges.
proc latest_register_arrival {} {
  set latest 0.0
  set flops [get_cells -quiet -filter "ref_name =~ sg13g2_*df*" *]
  foreach pin [get_pins -quiet -of_objects $flops -filter "lib_pin_name == CLK"] {
    if {$::phase_clock ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

proc worst_slack_at {args} {
  set worst 1e30
  foreach path_end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$path_end slack])}]
  }
  return [sta::time_sta_ui $worst]
}

proc register_hold_slack {cell} {
  set worst 1e30
  foreach corner $::env(CORNERS) {
    set worst [expr {min($worst, [worst_slack_at -to $cell -path_delay min -scenes $corner])}]
  }
  return $worst
}

set skewed 0
set skew_left {}
if {$repair && $skew_target > 0} {
  set latest_arrival [latest_register_arrival]
  utl::info FLW 1046 [format "latest register clock arrival %.3f ns" $latest_arrival]
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $skew_target -group_path_count 200 \
                      -endpoint_path_count 1 -scenes slow] {
    set pin [$path_end pin]
    set cell [get_cells -of_objects $pin]
    if {![regexp {^sg13g2_s?df} [get_property $cell ref_name]]} {
      continue
    }
    lappend endpoints [list [sta::time_sta_ui [$path_end slack]] $cell]
  }
  foreach entry [lsort -real -index 0 $endpoints] {
    lassign $entry slack cell
    set name [get_full_name $cell]
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set clock_net [get_nets -of_objects $clock_pin]
    set launch [worst_slack_at -from $clock_pin -path_delay max -scenes slow]
    set hold [register_hold_slack $cell]
    set need [expr {$skew_target - $slack}]
    if {$launch - $need < $skew_target || $hold < $hold_margin} {
      lappend skew_left [format "%s (%.3f ns; launches at %.3f, hold %.3f)" $name $slack $launch $hold]
      continue
    }
    incr skewed
    set old_arrival [arrival_rise $clock_pin]
    set phase_floor [expr {min(5.0, [shortest_phase $clock_pin])}]
    set buffer [insert_buffer -buffer_cell [lindex $skew_cells 0] -load_pins [list $clock_pin] \
      -location [location_of $cell] -buffer_name skew_buffer -net_name skew_net]
    set kept ""
    foreach master $skew_cells {
      replace_cell $buffer $master
      if {[arrival_rise $clock_pin] > $latest_arrival} {
        break
      }
      if {[shortest_phase $clock_pin] < $phase_floor} {
        continue
      }
      set now_setup [worst_slack_at -to $cell -path_delay max -scenes slow]
      set now_launch [worst_slack_at -from $clock_pin -path_delay max -scenes slow]
      set now_hold [register_hold_slack $cell]
      if {$now_launch < $skew_target || $now_hold < $hold_margin} {
        break
      }
      if {$kept eq "" || $now_setup > [lindex $kept 1]} {
        set kept [list $master $now_setup $now_launch $now_hold]
      }
      if {$now_setup >= $skew_target} {
        break
      }
    }
    if {$kept eq ""} {
      # even the smallest step breaks a neighbour: the clock pin goes back
      set new_net [get_nets -of_objects $clock_pin]
      set output [get_pins -of_objects $buffer -filter "direction == output"]
      set input [get_pins -of_objects $buffer -filter "direction == input"]
      disconnect_pin $new_net $clock_pin
      disconnect_pin $new_net $output
      disconnect_pin $clock_net $input
      connect_pin $clock_net $clock_pin
      delete_instance $buffer
      delete_net $new_net
      lappend skew_left [format "%s (%.3f ns; no delay step fits)" $name $slack]
      incr skewed -1
      continue
    }
    replace_cell $buffer [lindex $kept 0]
    utl::info FLW 1028 [format "%s: %s on its clock pin, +%.3f ns of clock, setup %.3f to %.3f ns, launch %.3f, hold %.3f, shorter phase %.3f ns" \
      $name [lindex $kept 0] [expr {[arrival_rise $clock_pin] - $old_arrival}] $slack {*}[lrange $kept 1 end] \
      [shortest_phase $clock_pin]]
  }
  utl::info FLW 1029 "$skewed registers clocked later, [llength $skew_left] left to the repair"
  foreach line [lrange $skew_left 0 19] {
    utl::info FLW 1030 "left: $line"
  }
  report_timing_state "Useful skew"
}

# ------------------------------------------------------------------
# Slew and capacitance
# ------------------------------------------------------------------
# A driver whose load at the slow corner is within ECO_CAP_MARGIN percent
# of its limit gets the next drive strength of its cell, or a
# sg13g2_buf_4 beside it where there is none (run 108: a sg13g2_mux4_1
# of the write select at 307.5 fF against 300 fF). Lane and macro
# outputs are listed only. The margin is small, since a sized cell's
# nets are routed again and can come back longer (run 111: 24 drivers
# sized at 10%). The step comes ahead of the timing repair, so that the
# hold repair sees the sized drivers: after it, it left 0.030 ns of fast
# hold in run 115.
proc limit_drivers {} {
  set margin [expr {$::env(ECO_CAP_MARGIN) / 100.0}]
  set drivers [dict create]
  set scene [sta::cmd_scene]
  foreach net [get_nets *] {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set load [$net capacitance $scene max]
    if {[regexp {^sg13g2_\w+_(\d+)$} $master -> size]} {
      # a kit cell's output limit is 0.3 pF times its drive strength
      if {$load > 0.3e-12 * $size * (1.0 - $margin)} {
        dict set drivers [get_full_name $cell] [list $cell [get_full_name $net] $load]
      }
    } elseif {$load > 0.3e-12 * (1.0 - $margin)} {
      dict set drivers [get_full_name $cell] [list $cell [get_full_name $net] $load]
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

set resized 0
set buffered 0
set listed {}
if {$repair && $mode eq "wideband"} {
  foreach pass {1 2 3} {
    set drivers [limit_drivers]
    if {[dict size $drivers] == 0} {
      break
    }
    dict for {name entry} $drivers {
      lassign $entry cell net load
      set master [get_property $cell ref_name]
      if {![string match sg13g2_* $master]} {
        lappend listed [format "%s (%s) %.1f fF" $name $master [expr {$load * 1e15}]]
        continue
      }
      set larger [stronger_cell $master]
      if {$larger ne ""} {
        replace_cell $cell $larger
        incr resized
        continue
      }
      incr buffered
      insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [location_of $cell] \
        -buffer_name eco_load_buffer$buffered -net_name eco_load_net$buffered
    }
  }
  utl::info FLW 1034 "capacitance: $resized drivers sized up, $buffered buffered, [dict size [limit_drivers]] left"
  foreach line [lsort -unique $listed] {
    utl::warn FLW 1035 "lane or macro output near its load limit: $line"
  }
  report_timing_state "Capacitance"
}

# ------------------------------------------------------------------
# Setup and hold repair
# ------------------------------------------------------------------
# Pin swaps are left out: a swapped net loses its extraction and comes
# back from the estimate as if unrouted (run 108's seventh pass: +0.22 ns
# from one resize and seven swaps, none of it left after the route).
if {$repair} {
  if {$mode ne "shift"} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
      -match_cell_footprint -skip_pin_swap -skip_buffer_removal -verbose
  }
  repair_timing -hold -hold_margin $hold_margin -match_cell_footprint -skip_buffer_removal -verbose
  report_timing_state "Setup and hold repair"
}

# The repair also takes removal checks, such as presetn's at its pclk
# synchronizer in shift mode (run 108: -0.183 ns slow, -0.080 ns fast).
# An endpoint that it leaves under the margin gets a delay cell on its
# own pin, stepped up from sg13g2_dlygate4sd1_1 until the pin meets the
# margin at both corners, while its setup or recovery keeps
# ECO_SETUP_MARGIN. A reset pin's margin is ECO_REMOVAL_MARGIN: in shift
# mode scan_clk reaches the pclk synchronizers through pclk's root delay
# chain, 0.5 ns after the mean arrival that rst_n and presetn are timed
# against, and rst_n's removal there lost 0.10 ns to its route after
# the repair (run 111: -0.050 ns slow).
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set removal_margin $hold_margin
if {[env_var_exists_and_non_empty ECO_REMOVAL_MARGIN]} {
  set removal_margin $::env(ECO_REMOVAL_MARGIN)
}
proc pin_margin {pin} {
  return [expr {[get_property $pin lib_pin_name] eq "RESET_B" ? $::removal_margin : $::hold_margin}]
}
set delayed 0
set hold_pins [dict create]
foreach corner [expr {$repair ? $::env(CORNERS) : {}}] {
  foreach path_end [find_timing_paths -path_delay min -slack_max [expr {max($hold_margin, $removal_margin)}] \
                      -group_path_count 100 -endpoint_path_count 1 -scenes $corner] {
    set pin [$path_end pin]
    if {[sta::time_sta_ui [$path_end slack]] >= [pin_margin $pin]} {
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || ![string match sg13g2_* [get_property $cell ref_name]]} {
      utl::warn FLW 1031 "hold endpoint [get_full_name $pin] is not on a kit cell, left alone"
      continue
    }
    dict set hold_pins [get_full_name $pin] $pin
  }
}
dict for {name pin} $hold_pins {
  incr delayed
  set cell [get_cells -of_objects $pin]
  set buffer [insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins [list $pin] \
    -location [location_of $cell] -buffer_name hold_delay -net_name hold_delay_net]
  foreach master $hold_cells {
    replace_cell $buffer $master
    set hold 1e30
    foreach corner $::env(CORNERS) {
      set hold [expr {min($hold, [worst_slack_at -to $pin -path_delay min -scenes $corner])}]
    }
    set setup [worst_slack_at -to $pin -path_delay max -scenes slow]
    if {$hold >= [pin_margin $pin] || $setup < $::env(ECO_SETUP_MARGIN)} {
      break
    }
  }
  if {$setup < $::env(ECO_SETUP_MARGIN) && $master ne [lindex $hold_cells 0]} {
    set master [lindex $hold_cells [expr {[lsearch $hold_cells $master] - 1}]]
    replace_cell $buffer $master
  }
  utl::info FLW 1032 [format "%s: %s, hold %.3f ns, setup %.3f ns" $name $master \
    [expr {min([worst_slack_at -to $pin -path_delay min -scenes slow], [worst_slack_at -to $pin -path_delay min -scenes fast])}] \
    [worst_slack_at -to $pin -path_delay max -scenes slow]]
}
utl::info FLW 1033 "$delayed hold or removal endpoints given a delay cell"

report_timing_state "After repair, estimated"

# Every session, the checking ones above all, stops when its mode misses
# setup at the slow corner or hold at either corner on its estimate.
set misses {}
foreach corner $::env(CORNERS) {
  set hold [sta::worst_slack -min -corner $corner]
  if {$hold < 0} {
    lappend misses [format "hold %.3f ns at the %s corner" $hold $corner]
  }
}
set setup [sta::worst_slack -max -corner slow]
if {$setup < 0} {
  lappend misses [format "setup %.3f ns at the slow corner" $setup]
}
if {[llength $misses]} {
  report_checks -path_delay min_max -group_path_count 5 -format end
  utl::error FLW 1047 "$mode misses [join $misses {, }] after the [expr {$repair ? {repair} : {earlier sessions}}]"
}
utl::info FLW 1048 [format "%s met on the estimate: setup %.3f ns slow, hold %.3f ns slow and %.3f ns fast" $mode $setup \
  [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------
# Legalization places only the new and resized cells. Every other cell
# is locked meanwhile, because a cell that the legalizer shifts takes
# its nets along into the route: in run 111 the write selects' column
# lost nets that way, and two of them came back from the route at
# twice their length (net53036 from 0.234 to 0.453 pF, 3.0 ns of slew).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $insts_before $name]} {
    continue
  }
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict get $insts_before $name] eq $state} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -incremental {*}$placement_args
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::info FLW 1044 "[llength $locked] cells held in place while the changed ones were legalized"

# Incremental legalization keeps a cell's orientation, and the resizer
# makes its cells in R0 (run 84: hold buffers upside down in flipped
# rows). Every cell takes the orientation of its row.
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
    utl::error FLW 1036 "[$inst getName] stands on no row"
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
utl::info FLW 1037 "$flipped cells turned to their row's orientation"

# ------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------
# Each session adds the nets that it changed to the list of its source,
# so that the routing session takes those of every mode.
lassign [design_state] nets_after insts_after
set changed [dict create]
set source_list $results/${eco_source}_changed.nets
if {[file exists $source_list]} {
  set channel [open $source_list r]
  foreach name [split [string trim [read $channel]] \n] {
    if {$name ne "" && [$block findNet $name] ne "NULL"} {
      dict set changed $name 1
    }
  }
  close $channel
}
set earlier [dict size $changed]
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
utl::info FLW 1038 "$moved new, resized or moved cells; [dict size $changed] changed nets, $earlier of them from earlier sessions"
set channel [open $results/${eco_target}_changed.nets w]
puts $channel [join [lsort [dict keys $changed]] \n]
close $channel

# ------------------------------------------------------------------
# Route
# ------------------------------------------------------------------
# The routing session connects every changed net's drivers again, so
# that the incremental global route takes them, and takes their wires
# away for the detailed route.
if {$route} {
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
  }
  global_route -end_incremental -allow_congestion
  set unrouted 0
  foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  utl::info FLW 1039 "$unrouted changed nets lose their wires"

  # The incremental global route gives no guides to nets that earlier
  # sessions made (run 111: 41 of them, lane clock and hold buffer nets,
  # were left unrouted), so a whole global route follows. The detailed
  # route keeps the wires that it finds and routes the rest.
  global_route -allow_congestion -congestion_report_file $reports/${eco_target}_congestion.rpt
  set guided 0
  set bare 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    incr [expr {[llength [$net getGuides]] ? "guided" : "bare"}]
  }
  utl::info FLW 1041 "$guided unrouted nets with guides, $bare without"
  if {$bare} {
    utl::error FLW 1042 "$bare unrouted nets have no guides"
  }
}

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

if {$route} {
  detailed_route -output_drc $reports/${eco_target}_route_drc.rpt \
    -output_maze $results/maze_${eco_target}_route.log \
    -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) \
    -drc_report_iter_step 5 \
    -verbose 1
  utl::info FLW 1040 "[drt::detailed_route_num_drvs] router markers"
  if {![design_is_routed]} {
    utl::error FLW 1043 "some nets are not routed after the detailed route"
  }
  orfs_write_db $results/${eco_target}_route.odb
} else {
  orfs_write_db $results/$eco_target.odb
}

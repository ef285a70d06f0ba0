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
# that the repair of the next pass reads them extracted, or take only the
# drivers over a slew or capacitance limit in hand (ECO_REPAIR=limits),
# so that a route that meets setup and hold is changed at one net (run
# 94: one write select net at 668.8 fF on a sg13g2_buf_2).
set repair [expr {![env_var_equals ECO_REPAIR 0]}]
set repair_timing_pass [expr {$repair && ![env_var_equals ECO_REPAIR limits]}]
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
if {$repair_timing_pass} {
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
# none larger gets a sg13g2_buf_4 beside it. A lane output gets a
# sg13g2_buf_8 just outside the lane's edge, level with its pin (run 85:
# 2.746 ns against 2.507 ns on a lane 0 output to the reorderer). Macro
# outputs are left alone.
proc limit_drivers {} {
  sta::redirect_string_begin
  report_check_types -scenes slow -max_slew -max_capacitance -violators -no_line_splits
  set text [sta::redirect_string_end]
  set drivers [dict create]

  # Loads within ECO_CAP_MARGIN percent of a kit cell's limit, 0.3 pF
  # times its drive strength, count as over it, because the estimate of a
  # changed net can come in under its routed load (run 88: two drivers of
  # changed nets at 305 fF after the route).
  set margin 0.0
  if {[env_var_exists_and_non_empty ECO_CAP_MARGIN]} {
    set margin [expr {$::env(ECO_CAP_MARGIN) / 100.0}]
  }
  set scene [sta::cmd_scene]
  foreach net [expr {$margin > 0 ? [get_nets *] : {}}] {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    if {![regexp {^sg13g2_\w+_(\d+)$} [get_property $cell ref_name] -> size]} {
      continue
    }
    if {[$net capacitance $scene max] > 0.3e-12 * $size * (1.0 - $margin)} {
      dict set drivers [get_full_name $cell] [list $cell [get_full_name $net] cell]
    }
  }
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
      set master [get_property $cell ref_name]
      if {[string match sg13g2_* $master]} {
        dict set drivers [get_full_name $cell] [list $cell [get_full_name $net] cell]
      } elseif {$master eq "deint_lane"} {
        dict set drivers [get_full_name $driver] [list $driver [get_full_name $net] lane]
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
    lassign $entry cell net kind
    if {$kind eq "lane"} {
      set iterm [sta::sta_to_db_pin $cell]
      lassign [$iterm getAvgXY] found pin_x pin_y
      set lane_box [[$iterm getInst] getBBox]
      set dbu [$block getDbUnitsPerMicron]
      incr buffered
      insert_buffer -buffer_cell sg13g2_buf_8 -net $net \
        -location [list [expr {double([$lane_box xMax]) / $dbu + 3.0}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name eco_lane_buffer$buffered -net_name eco_lane_net$buffered
      continue
    }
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

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------
# The tree stage balanced clk_dp on its estimate of Metal4 wires. Routed,
# the east strip's groups came out up to 5.43 ns late against the
# insertion limit of 5.1 ns, and the reorderer's leaf nets, whose
# registers lie along 1.6 mm of the strip, over the clock-pin slew limit,
# while the earliest registers stand at 4.48 ns (run 85). A clock pass
# (ECO_CLOCK=1) sizes up the tree buffers ahead of slow clock pins
# (ECO_CLOCK_STEPS size) or makes the paths of late groups faster (delay),
# and the clock nets that it changes are routed again from new guides,
# on the layers ECO_CLOCK_LAYERS if given. The two steps run in passes of
# their own, because the late groups can only be judged on the extracted
# wires of the sized nets. Taken together, with the sized nets on the
# global route's estimate, they put registers of the reorderer's fourth
# record at 4.22 ns, 0.26 ns before the earliest register (trials before
# run 88).
set clock_pass [env_var_equals ECO_CLOCK 1]
set clock_changed [dict create]

# Late arrival at every register and bank clock pin of clk_dp. The
# lanes' pins are left out, since their own trees lie behind them.
proc clock_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock clk_dp] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "deint_lane"} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals [list $arrival $pin]
    }
  }
  if {[llength $arrivals] == 0} {
    utl::error FLW 1000 "no clk_dp clock pin with an arrival"
  }
  return [lsort -real -index 0 $arrivals]
}

proc clock_input {cell} {
  set name [expr {[string match *gcp* [get_property $cell ref_name]] ? "CLK" : "A"}]
  return [get_pins -of_objects $cell -filter "lib_pin_name == $name"]
}

proc clock_driver {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {$driver eq ""} {
    return ""
  }
  set cell [get_cells -of_objects $driver]
  if {![regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} [get_property $cell ref_name]]} {
    return ""
  }
  return $cell
}

# The tree above the clock pins, as the driving tree cell of every pin
# and tree cell, by full name
proc clock_tree {arrivals} {
  set ::clock_parent [dict create]
  set ::clock_cells [dict create]
  foreach entry $arrivals {
    set node [get_full_name [lindex $entry 1]]
    set pin [lindex $entry 1]
    while {[set cell [clock_driver $pin]] ne ""} {
      set name [get_full_name $cell]
      dict set ::clock_parent $node $name
      if {[dict exists $::clock_cells $name]} {
        break
      }
      dict set ::clock_cells $name $cell
      set node $name
      set pin [clock_input $cell]
    }
  }
}

# Tree cells from a clock pin back to the clock switch, by full name
proc clock_path {node} {
  set names {}
  while {[dict exists $::clock_parent $node]} {
    set node [dict get $::clock_parent $node]
    lappend names $node
  }
  return $names
}

proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc note_clock_cell {cell} {
  foreach pin [get_pins -of_objects $cell] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set ::clock_changed [[sta::sta_to_db_net $net] getName] 1
    }
  }
}

proc clock_state {title} {
  set arrivals [clock_arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set slow 0
  set slowest 0.0
  foreach entry $arrivals {
    set slew [pin_slew [lindex $entry 1]]
    set slowest [expr {max($slowest, $slew)}]
    if {$slew > $::env(ECO_CLOCK_SLEW)} {
      incr slow
    }
  }
  utl::info FLW 1001 [format "%s: clk_dp %d clock pins, earliest %.3f ns at %s, latest %.3f ns at %s, %d over %s ns of slew (%.3f ns)" \
    $title [llength $arrivals] $earliest [get_full_name $earliest_pin] $latest [get_full_name $latest_pin] \
    $slow $::env(ECO_CLOCK_SLEW) $slowest]
  return $arrivals
}

if {$clock_pass} {
  set clock_latest $::env(ECO_CLOCK_LATEST)
  set clock_skew   $::env(ECO_CLOCK_SKEW)
  set clock_slew   $::env(ECO_CLOCK_SLEW)
  set arrivals [clock_state "Clock tree, extracted"]

  # Tree buffers ahead of slow pins
  # Every clock pin of the tree, register or tree cell, whose slew at the
  # slow corner is over ECO_CLOCK_SLEW gets the next drive strength of
  # its driver.
  clock_tree $arrivals
  set clock_steps $::env(ECO_CLOCK_STEPS)
  set slow_pins [expr {"size" in $clock_steps ? [lmap entry $arrivals {lindex $entry 1}] : {}}]
  dict for {name cell} [expr {"size" in $clock_steps ? $::clock_cells : {}}] {
    lappend slow_pins [clock_input $cell]
  }
  set slow_drivers [dict create]
  foreach pin $slow_pins {
    if {[pin_slew $pin] > $clock_slew && [set driver [clock_driver $pin]] ne ""} {
      dict set slow_drivers [get_full_name $driver] $driver
    }
  }
  set sized 0
  set largest {}
  dict for {name cell} $slow_drivers {
    set larger [stronger_cell [get_property $cell ref_name]]
    if {$larger eq "" || ![string match sg13g2_buf_* $larger]} {
      lappend largest $name
      continue
    }
    replace_cell $cell $larger
    note_clock_cell $cell
    incr sized
  }
  utl::info FLW 1003 "[dict size $::clock_cells] tree cells, $sized of [dict size $slow_drivers] drivers of slow clock pins sized up"
  if {[llength $largest]} {
    utl::warn FLW 1002 "[llength $largest] drivers of slow clock pins have no larger buffer: [lrange $largest 0 9]"
  }
  set arrivals [clock_state "Clock tree, slow pins sized up"]

  # Far loads of slow leaf nets
  # Some leaf buffers of the reorderer's gated clocks stand beside a
  # dummy load of the tree stage, 350 to 700 um from their registers, and
  # stay over ECO_CLOCK_SLEW when sized up (run 88's size pass). The loads
  # of such a net that lie over 100 um from its driver, registers and
  # their antenna diodes, get a sg13g2_buf_8 of their own at their middle
  # (ECO_CLOCK_STEPS split).
  set far_groups [dict create]
  foreach entry [expr {"split" in $clock_steps ? $arrivals : {}}] {
    set pin [lindex $entry 1]
    if {[pin_slew $pin] > $clock_slew && [clock_driver $pin] ne ""} {
      set net [get_nets -of_objects $pin]
      dict set far_groups [get_full_name $net] $net
    }
  }
  set split 0
  dict for {name net} $far_groups {
    set driver [sta::sta_to_db_inst [clock_driver [lindex [get_pins -of_objects $net -filter "direction == input"] 0]]]
    lassign [$driver getLocation] driver_x driver_y
    set pins {}
    set xs {}
    set ys {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {![regexp {^sg13g2_(s?df|antenna)} [get_property $cell ref_name]]} {
        continue
      }
      lassign [[sta::sta_to_db_inst $cell] getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) < [ord::microns_to_dbu 100.0]} {
        continue
      }
      lappend pins $pin
      lappend xs $x
      lappend ys $y
    }
    if {[llength $pins] < 2} {
      continue
    }
    set x [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]]
    set y [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
    incr split
    dict set ::clock_changed [[sta::sta_to_db_net $net] getName] 1
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $pins \
      -location [list $x $y] -buffer_name clkleaf_${split}_ -net_name clkleaf_${split}_net
    dict set ::clock_changed [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getName] 1
  }
  utl::info FLW 1009 "$split slow leaf nets split at their far loads"
  if {$split} {
    clock_tree [clock_arrivals]
    set arrivals [clock_state "Clock tree, far loads split"]
  }

  # Delay cells of late and early groups
  # The nearest delay cell of the tree stage on the latest clock pin's
  # path is made one step faster (sg13g2_dlygate4sd3_1 to sd2, sd2 to
  # sd1, sd1 to sg13g2_buf_2), as long as the earliest pin below it stays
  # within ECO_CLOCK_SKEW of ECO_CLOCK_LATEST. A path without one gets
  # the next drive strength on the tree buffer with the most wire. Once
  # no pin is late, the earliest pin's nearest delay cell is made one
  # step slower while the latest pin below it stays 0.3 ns inside
  # ECO_CLOCK_LATEST. A change that does not move its pin is undone and
  # not tried again. No delay cell is taken out: in a trial of this pass,
  # the change after a remove_buffers stopped on EST-0104.
  set faster_delay {
    sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1
    sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1
    sg13g2_dlygate4sd1_1 sg13g2_buf_2
  }
  set slower_delay [lreverse $faster_delay]
  set tried [dict create]
  set floor [expr {$clock_latest - $clock_skew}]
  set taken 0
  set rounds [expr {"delay" in $clock_steps ? 80 : 0}]
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [lindex $arrivals end] latest latest_pin
    lassign [lindex $arrivals 0] earliest earliest_pin
    if {$latest > $clock_latest} {
      set side late
      set pin $latest_pin
      set ladder $faster_delay
    } elseif {$earliest < $floor} {
      set side early
      set pin $earliest_pin
      set ladder $slower_delay
    } else {
      break
    }

    # earliest and latest arrival below each cell
    set below_min [dict create]
    set below_max [dict create]
    foreach entry $arrivals {
      lassign $entry arrival sink
      foreach name [clock_path [get_full_name $sink]] {
        if {![dict exists $below_min $name] || [dict get $below_min $name] > $arrival} {
          dict set below_min $name $arrival
        }
        if {![dict exists $below_max $name] || [dict get $below_max $name] < $arrival} {
          dict set below_max $name $arrival
        }
      }
    }

    set action ""
    foreach name [clock_path [get_full_name $pin]] {
      set cell [dict get $::clock_cells $name]
      set master [get_property $cell ref_name]
      if {![string match *tapdelay_* $name] || ![dict exists $ladder $master] || [dict exists $tried $name]} {
        continue
      }
      # a step changes about half the cell's own delay
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set delay [expr {[get_property $output arrival_max_rise] - [get_property [clock_input $cell] arrival_max_rise]}]
      if {($side eq "late" && [dict get $below_min $name] - $delay / 2 >= $floor)
          || ($side eq "early" && [dict get $below_max $name] + 0.3 <= $clock_latest)} {
        set action [list $cell [dict get $ladder $master]]
        break
      }
    }
    if {$action eq "" && $side eq "late"} {
      set most_wire 0.0
      foreach name [clock_path [get_full_name $pin]] {
        set cell [dict get $::clock_cells $name]
        set larger [stronger_cell [get_property $cell ref_name]]
        if {[string match *tapdelay_* $name] || ![string match sg13g2_buf_* $larger]
            || [dict exists $tried $name]} {
          continue
        }
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        set wire [$net wire_capacitance [sta::cmd_scene] max]
        if {$wire > $most_wire} {
          set most_wire $wire
          set action [list $cell $larger]
        }
      }
    }
    if {$action eq ""} {
      utl::info FLW 1004 [format "%s pin %s at %.3f ns has no tree cell left to change" $side [get_full_name $pin] \
        [expr {$side eq "late" ? $latest : $earliest}]]
      break
    }

    lassign $action cell new_master
    set master [get_property $cell ref_name]
    set before [get_property $pin arrival_max_rise]
    replace_cell $cell $new_master
    note_clock_cell $cell
    set arrivals [clock_arrivals]
    set after [get_property $pin arrival_max_rise]
    utl::info FLW 1005 [format "round %d: %s %s to %s, %s pin %s %.3f to %.3f ns" $round [get_full_name $cell] \
      $master $new_master $side [get_full_name $pin] $before $after]
    if {($side eq "late" && $after > $before - 0.003) || ($side eq "early" && $after < $before + 0.003)} {
      replace_cell $cell $master
      dict set tried [get_full_name $cell] 1
      set arrivals [clock_arrivals]
      utl::info FLW 1008 "round $round: [get_full_name $cell] back to $master"
      continue
    }
    incr taken
  }
  utl::info FLW 1006 "$taken tree cells changed on late and early paths"
  set arrivals [clock_state "Clock tree, late and early paths"]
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
#
# A pass without repair can instead take only the detoured nets that
# are over a slew or capacitance limit (ECO_REROUTE=limits), so that the
# rest of a route that meets timing keeps its wires (run 93: one write
# select net of 1 mm span routed in 668 fF).
set dbu [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]
set detoured 0
set candidates [expr {$repair || $clock_pass ? {} : [get_nets *]}]
if {!$repair && [env_var_equals ECO_REROUTE limits]} {
  set candidates [lsort -unique [lmap entry [dict values [limit_drivers]] {lindex $entry 1}]]
  utl::info FLW 1010 "[llength $candidates] nets over a slew or capacitance limit"
  set candidates [lmap name $candidates {get_nets -quiet [list $name]}]
}
foreach net $candidates {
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

# The clock pass's nets, on Metal4 and Metal5
set clock_routed 0
dict for {name value} $clock_changed {
  if {[$block findNet $name] ne "NULL"} {
    dict set reroute_nets $name 1
    incr clock_routed
  }
}
if {$clock_pass && [env_var_exists_and_non_empty ECO_CLOCK_LAYERS]} {
  set_routing_layers -signal $signal_layers -clock $::env(ECO_CLOCK_LAYERS)
  utl::info FLW 1007 "$clock_routed clock nets routed again on $::env(ECO_CLOCK_LAYERS)"
} elseif {$clock_pass} {
  utl::info FLW 1007 "$clock_routed clock nets routed again"
}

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
if {$clock_pass} {
  clock_state "Clock tree, changed nets on the global route"
}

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

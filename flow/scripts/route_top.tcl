# ------------------------------------------------------------------
# route_top.tcl
# Top's steps ahead of the global route
# ------------------------------------------------------------------

# Layer capacitance
# The platform's figures put Metal5 at 0.086 fF/um, half of what the
# kit's extraction rules give on the routed top. A least-squares fit of
# each net's extracted capacitance against its routed length per layer
# (fit_layer_capacitance.py on run 69's DEF and typical SPEF, 21,849
# nets over 100 um) gives the figures below, and the
# global route's estimate had put the loads at 0.75 of their extracted
# values overall and the bank buses on Metal5 at about half. The fitted
# figures replace the platform's for the global route and its repair,
# scaled for each corner as in corner_rc.tcl, with the platform's
# resistance kept.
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

# Clock nets without non-default rules
# The tree builder gives its root nets double spacing. In the top's
# crowded spine the global router then spent its rounds taking those
# rules away again, 30 rounds a turn, and did not finish in 1 h 45 min
# (run 50). The nets are routed at the default width and spacing.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 962 "non-default rule taken off $cleared nets"

# Diodes at the lanes' edges
# The lane's abstract carries no antenna figures, so the router cannot
# see how much top-level metal a net across a lane's edge may collect.
# Each lane input gets a diode beside its pin, and each gate that a lane
# output drives gets one beside it, before the global route.
set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::diodes 0

proc ::edge_diode {net x y} {
  set diode [odb::dbInst_create [ord::get_db_block] $::diode_master "lane_diode_$::diodes"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr ::diodes
}

foreach lane [[ord::get_db_block] getInsts] {
  if {[[$lane getMaster] getName] ne "deint_lane"} {
    continue
  }
  set lane_box [$lane getBBox]
  set lane_middle [expr {([$lane_box xMin] + [$lane_box xMax]) / 2}]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      # just outside the lane's edge, level with the pin
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {$pin_x > $lane_middle} {
        set x [$lane_box xMax]
      } else {
        set x [expr {[$lane_box xMin] - [$::diode_master getWidth]}]
      }
      edge_diode $net $x $pin_y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $lane} {
          lassign [[$load getInst] getLocation] x y
          edge_diode $net $x $y
        }
      }
    }
  }
}
utl::info FLW 963 "$::diodes diodes at the lanes' edges"

# Only the diodes move into free sites, so that the tree and the
# repaired cells keep their places.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match lane_diode_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
global_connect
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The route stage estimated its parasitics before this hook, and the
# repair stops on the new diodes (EST-0104) unless they are estimated again.
estimate_parasitics -placement

# ------------------------------------------------------------------
# Forwarded clock
# ------------------------------------------------------------------
# clk_dp_out must leave at the mean arrival at the port registers of the
# symbol inputs and the decoder port, but its chain from the root passes
# none of the taps' delay cells, subtrees and gates. Delay cells go ahead
# of its port buffer, one a round, until it is within 0.08 ns of that
# mean at the slow corner. A lane input stands for its port register at
# the lane's clock pin plus the lane's insertion. This is done here, on
# the written tree with its non-default rules taken off, because the
# tree stage's own session read the register arrivals about 0.7 ns
# earlier than a session on its database (run 102). The path search
# needs a full timing update first: without one it ran for over 20
# minutes.
set forward_cells {
  sg13g2_dlygate4sd3_1 0.62
  sg13g2_dlygate4sd2_1 0.33
  sg13g2_dlygate4sd1_1 0.25
  sg13g2_buf_2         0.10
}
set forward_tolerance 0.08
set lane_insertion 1.93

proc ::clock_pin_arrival {instance name} {
  set arrival ""
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[file tail [get_full_name $pin]] eq $name} {
      set arrival [get_property $pin arrival_max_rise]
    }
  }
  $pins finish
  return $arrival
}

proc ::port_register_mean {lane_insertion} {
  sta::worst_slack_cmd max
  set registers [dict create]
  foreach path_end [find_timing_paths -from [concat [get_ports sym*] [get_ports dec_ready]] -path_delay max \
                      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set registers [get_full_name [$path_end pin]] [[$path_end pin] instance]
  }
  foreach path_end [find_timing_paths -to [get_ports dec_*] -path_delay max \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    set start [[[$path_end path] start_path] pin]
    dict set registers [get_full_name $start] [$start instance]
  }
  set values {}
  dict for {name instance} $registers {
    if {[get_property $instance ref_name] eq "deint_lane"} {
      set arrival [clock_pin_arrival $instance clk]
      if {[string is double -strict $arrival]} {
        lappend values [expr {$arrival + $lane_insertion}]
      }
    } else {
      set arrival [clock_pin_arrival $instance CLK]
      if {[string is double -strict $arrival]} {
        lappend values $arrival
      }
    }
  }
  if {![llength $values]} {
    utl::error FLW 1033 "no port registers with a clock arrival"
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set forward_buffer NULL
foreach iterm [[[[ord::get_db_block] findBTerm clk_dp_out] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set forward_buffer [$iterm getInst]
  }
}
if {$forward_buffer eq "NULL" || ![string match sg13g2_buf_* [[$forward_buffer getMaster] getName]]} {
  utl::error FLW 1030 "clk_dp_out has no port buffer"
}
set forward_target [port_register_mean $lane_insertion]
set forward_added {}
for {set round 1} {$round <= 12} {incr round} {
  set forward_arrival [get_property [get_pins [$forward_buffer getName]/X] arrival_max_rise]
  utl::info FLW 1031 [format "clk_dp_out round %d: %.2f ns against the port registers' mean of %.2f ns" \
    $round $forward_arrival $forward_target]
  set early [expr {$forward_target - $forward_arrival}]
  set cell ""
  foreach {name delay} $forward_cells {
    if {$early >= $delay - 0.05} {
      set cell $name
      break
    }
  }
  if {$early < $forward_tolerance || $cell eq ""} {
    break
  }
  set input [get_pins [$forward_buffer getName]/A]
  lassign [lmap value [$forward_buffer getLocation] {ord::dbu_to_microns $value}] x y
  insert_buffer -buffer_cell $cell -net [get_nets -of_objects $input] -load_pins [list $input] \
    -location [list $x $y] -buffer_name forwarddelay_${round}_ -net_name forwarddelay_${round}_net
  lappend forward_added $cell

  # Only the new cell moves into a free site
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match forwarddelay_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  estimate_parasitics -placement
}
utl::info FLW 1032 [format "clk_dp_out: %d delay cells, %.2f ns against the port registers' mean of %.2f ns" \
  [llength $forward_added] [get_property [get_pins [$forward_buffer getName]/X] arrival_max_rise] \
  [port_register_mean $lane_insertion]]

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

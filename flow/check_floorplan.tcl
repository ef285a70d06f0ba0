# ------------------------------------------------------------------
# check_floorplan.tcl
# Placed design held to the floorplan and scan targets
# ------------------------------------------------------------------

# Run with openroad in the flow's environment (flow.mk, check-floorplan).
# FLOORPLAN_ODB names another database than the placed one.

set odb_file [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $odb_file
set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set design $::env(DESIGN_NAME)
set misses {}

proc ::expect {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    lappend ::misses $message
  }
}

proc ::um {value} {
  return [ord::dbu_to_microns $value]
}

proc ::near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]

# ------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------
set top_layer [expr {$design eq "deint_lane" ? "Metal4" : "Metal5"}]
set chains    [expr {$design eq "deint_lane" ? 4 : 8}]
expect {$::env(MIN_ROUTING_LAYER) eq "Metal2"}    "MIN_ROUTING_LAYER is $::env(MIN_ROUTING_LAYER), not Metal2"
expect {$::env(MAX_ROUTING_LAYER) eq $top_layer} "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not $top_layer"
expect {$::env(SCAN_CHAINS) == $chains}          "SCAN_CHAINS is $::env(SCAN_CHAINS), not $chains"
if {$design eq "deint_lane"} {
  expect {$::env(CORE_UTILIZATION) == 62}         "CORE_UTILIZATION is $::env(CORE_UTILIZATION), not 62"
}

# ------------------------------------------------------------------
# Cells, macros and keep-outs
# ------------------------------------------------------------------
# Every cell inside the core; every macro placed, fixed, on the
# manufacturing grid, overlapping no other macro, with no cell within its
# halo.
set grid       [$tech getManufacturingGrid]
set halo       [ord::microns_to_dbu 4.0]
set macros     {}
set cell_area  0.0
set outside    0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    lassign [$inst getLocation] x y
    expect {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"} "macro [$inst getName] is not fixed"
    expect {$x % $grid == 0 && $y % $grid == 0} "macro [$inst getName] is off the manufacturing grid"
    expect {[$inst getOrient] eq "R0"} "macro [$inst getName] is [$inst getOrient], not R0"
  } elseif {![$inst isPlaced]} {
    incr outside
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
}
expect {$outside == 0} "$outside cells unplaced or outside the core"

proc ::overlap {first second margin} {
  return [expr {[$first xMax] > [$second xMin] - $margin && [$first xMin] < [$second xMax] + $margin
             && [$first yMax] > [$second yMin] - $margin && [$first yMin] < [$second yMax] + $margin}]
}

foreach first $macros {
  foreach second $macros {
    if {$first ne $second && [overlap [$first getBBox] [$second getBBox] 0]} {
      lappend ::misses "macros [$first getName] and [$second getName] overlap"
    }
  }
}

set in_halo 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    if {[overlap $box [$macro getBBox] $halo]} {
      incr in_halo
    }
  }
}
expect {$in_halo == 0} "$in_halo cells within 4 um of a macro"

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------
proc ::pin_side {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}

proc ::pin_layer {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [[$box getTechLayer] getName]
    }
  }
  return none
}

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------
# From each chain input, through buffers and lockup latches, from scan
# input to output of each flop, to a scan_out port.
proc ::next_in_chain {net} {
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD" || ($pin eq "D" && $master eq "sg13g2_dllrq_1")} {
      return [list cell $inst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      set found [next_in_chain [[$inst findITerm X] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set chained 0
set lengths {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {![string match {scan_in\[*\]} [$bterm getName]] || $net eq "NULL"} {
    continue
  }
  set length 0
  set step [next_in_chain $net]
  while {[lindex $step 0] eq "cell"} {
    set inst [lindex $step 1]
    if {[$inst findITerm SCD] ne "NULL"} {
      incr length
    }
    set step [next_in_chain [[$inst findITerm Q] getNet]]
    if {$length > 100000} {
      break
    }
  }
  if {[lindex $step 0] eq "port" && $length > 0} {
    incr chained $length
    lappend lengths $length
  }
}

set tied 0
set flops 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
    continue
  }
  incr flops
  set driver [[$enable getNet] getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"} {
    incr tied
  }
}
expect {[llength $lengths] == $chains} "[llength $lengths] scan chains, not $chains"
expect {$chained + $tied == $flops} "[expr {$flops - $chained - $tied}] scan flops on no chain"
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  expect {$longest <= 1.1 * $shortest + 2} "scan chains of $shortest to $longest flops"
}

# ------------------------------------------------------------------
# Lane
# ------------------------------------------------------------------
if {$design eq "deint_lane"} {
  # The routed lane is held to 62% by checks/sta. The placed lane has
  # yet to grow by LANE_AREA_GROWTH through its tree and repair.
  set growth $::env(LANE_AREA_GROWTH)
  expect {$growth >= 1.0 && $growth <= 1.2} "LANE_AREA_GROWTH is $growth, outside 1.0 to 1.2"
  set placed_target [expr {62.0 / $growth}]
  set utilization [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
  expect {[near $utilization $placed_target 3.0]} \
    [format "utilization %.1f%%, not %.1f%% +-3 (62%% before a growth of %.2f)" $utilization $placed_target $growth]

  set aspect [expr {double([$core dx]) / [$core dy]}]
  expect {$aspect >= 1.8 && $aspect <= 2.2} [format "core %.2f:1, not about 2:1" $aspect]

  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      expect {[pin_layer $bterm] eq "TopMetal1"} "supply pin $name on [pin_layer $bterm], not TopMetal1"
      continue
    }
    set side [expr {[string match sym_* $name] ? "west" : "east"}]
    expect {[pin_side $bterm] eq $side} "pin $name on the [pin_side $bterm] edge, not $side"
    expect {[[$tech findLayer [pin_layer $bterm]] getRoutingLevel] <= 4} "pin $name on [pin_layer $bterm]"
  }

  # Metal5 holds only the grid's via pads (no wire over 5 um), and nothing
  # lies on TopMetal2, so that the top can route Metal5 and run its straps
  # across the lane.
  set long_wires 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer eq "TopMetal2" || ($layer eq "Metal5" && max([um [$box getDX]], [um [$box getDY]]) > 5.0)} {
          incr long_wires
        }
      }
    }
  }
  expect {$long_wires == 0} "$long_wires supply wires on Metal5 or TopMetal2"
}

# ------------------------------------------------------------------
# Top
# ------------------------------------------------------------------
if {$design eq "deint_top"} {
  expect {[near [um [$die dx]] 5557.92 1] && [near [um [$die dy]] 2252.88 1]} \
    [format "die %.2f x %.2f um, not the specification's 5,557.92 x 2,252.88 um" [um [$die dx]] [um [$die dy]]]

  array unset lane
  array unset bank
  foreach macro $macros {
    if {[regexp {^u_lane([0-9])$} [$macro getName] -> index]} {
      set lane($index) [$macro getBBox]
    } elseif {[regexp {^u_bank_q([0-9])_k([0-9])/} [$macro getName] -> quad column]} {
      set bank($quad,$column) [$macro getBBox]
    }
  }
  expect {[array size lane] == 4 && [array size bank] == 20} "[array size lane] lanes and [array size bank] banks"

  # Lanes down the west edge in carrier order, lane 0 north, channels of at
  # most 40 um
  if {[array size lane] == 4} {
    expect {[um [expr {[$lane(0) xMin] - [$core xMin]}]] <= 40} "lanes are not at the west edge"
    expect {[um [expr {[$core yMax] - [$lane(0) yMax]}]] <= 10} "lane 0 is not at the north edge"
    for {set index 1} {$index < 4} {incr index} {
      set above $lane([expr {$index - 1}])
      set channel [um [expr {[$above yMin] - [$lane($index) yMax]}]]
      expect {[$lane($index) xMin] == [$lane(0) xMin]} "lane $index is not in the lanes' column"
      expect {$channel > 0 && $channel <= 40} [format "channel above lane %d is %.2f um" $index $channel]
    }
  }

  # Banks: five rows of four, quad 0 north, 40 um apart, the spine of the
  # specification's die table west of them and its strip east. R0 puts
  # every bank's signal pins on its bottom edge, facing the row's channel.
  if {[array size bank] == 20 && [array size lane] == 4} {
    set spine [um [expr {[$bank(0,0) xMin] - [$lane(0) xMax]}]]
    set strip [um [expr {[$core xMax] - [$bank(0,3) xMax]}]]
    expect {[near $spine 800 2]} [format "spine %.2f um, not 800" $spine]
    expect {[near $strip 400 2]} [format "east strip %.2f um, not 400" $strip]
    for {set quad 0} {$quad < 5} {incr quad} {
      for {set column 0} {$column < 4} {incr column} {
        set box $bank($quad,$column)
        expect {[$box yMin] == [$bank($quad,0) yMin]} "bank q$quad k$column is out of its row"
        expect {[$box xMin] == [$bank(0,$column) xMin]} "bank q$quad k$column is out of its column"
      }
      # the row's banks from west to east, k = 0, 2, 1, 3
      set previous ""
      foreach column {0 2 1 3} {
        set box $bank($quad,$column)
        if {$previous ne ""} {
          set gap [um [expr {[$box xMin] - [$bank($quad,$previous) xMax]}]]
          expect {[near $gap 40 1]} [format "banks q%d k%d and k%d are %.2f um apart" $quad $previous $column $gap]
        }
        set previous $column
      }
      set below [expr {$quad < 4 ? [$bank([expr {$quad + 1}],0) yMax] : [$core yMin]}]
      set channel [um [expr {[$bank($quad,0) yMin] - $below}]]
      expect {$channel >= 40} [format "channel below quad %d is %.2f um" $quad $channel]
    }
    set sram [[lindex $macros [lsearch -glob [lmap m $macros {$m getName}] u_bank_q0_k0/*]] getMaster]
    foreach mterm [$sram getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      expect {[[$mterm getBBox] yMin] == 0} "bank pin [$mterm getName] is not on the bottom edge"
    }
  }

  # Pins: symbols west beside their lane, decoder port east, the rest north
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      expect {[pin_layer $bterm] eq "TopMetal2"} "supply pin $name on [pin_layer $bterm], not TopMetal2"
      continue
    }
    if {[regexp {^sym([0-3])_} $name -> index]} {
      set box [$bterm getBBox]
      expect {[pin_side $bterm] eq "west"} "pin $name on the [pin_side $bterm] edge, not west"
      if {[info exists lane($index)]} {
        expect {[$box yMin] >= [$lane($index) yMin] && [$box yMax] <= [$lane($index) yMax]} "pin $name is not beside lane $index"
      }
    } elseif {[string match dec_* $name]} {
      expect {[pin_side $bterm] eq "east"} "pin $name on the [pin_side $bterm] edge, not east"
    } else {
      expect {[pin_side $bterm] eq "north"} "pin $name on the [pin_side $bterm] edge, not north"
    }
  }

  # Metal5 straps over a bank take at most a tenth of the Metal5 tracks
  # across it, counting each strap's width and spacing on both sides.
  set metal5  [$tech findLayer Metal5]
  set pitch   [$metal5 getPitch]
  set spacing [$metal5 getSpacing]
  foreach key [array names bank] {
    set box $bank($key)
    set blocked 0
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [$wire getTechLayer] ne $metal5} {
            continue
          }
          if {[$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]
              && [$wire xMax] > [$box xMin] && [$wire xMin] < [$box xMax]} {
            incr blocked [expr {int(ceil(double([$wire getDY] + 2 * $spacing) / $pitch))}]
          }
        }
      }
    }
    set share [expr {100.0 * $blocked / ([$box getDY] / $pitch)}]
    expect {$share <= 10.0} [format "Metal5 straps take %.1f%% of the tracks over bank %s" $share $key]
  }

  # The lanes' abstract blocks Metal5 only at its grid's via pads
  set lane_master [[lindex $macros [lsearch [lmap m $macros {$m getName}] u_lane0]] getMaster]
  set pads 0
  foreach obstruction [$lane_master getObstructions] {
    if {[$obstruction getTechLayer] eq $metal5} {
      incr pads [expr {[$obstruction getDX] * [$obstruction getDY]}]
    }
  }
  set share [expr {100.0 * $pads / ([$lane_master getWidth] * double([$lane_master getHeight]))}]
  expect {$share <= 5.0} [format "the lane blocks %.1f%% of Metal5" $share]

  # Pass-through chains: scan_in[4L+j] and scan_out[4L+j] reach lane L
  for {set bit 0} {$bit < 16} {incr bit} {
    set index [expr {$bit / 4}]
    set pin   [expr {$bit % 4}]
    foreach {port lane_pin} [list scan_in\[$bit\] scan_in\[$pin\] scan_out\[$bit\] scan_out\[$pin\]] {
      set reached 0
      set net [[$block findBTerm $port] getNet]
      set seen {}
      while {$net ne "NULL" && $net ni $seen} {
        lappend seen $net
        set next "NULL"
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[$inst getName] eq "u_lane$index" && [[$iterm getMTerm] getName] eq $lane_pin} {
            set reached 1
          } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            # forwards from scan_in, backwards from scan_out
            if {[string match scan_in* $port] && [$iterm isInputSignal]} {
              set next [[$inst findITerm X] getNet]
            } elseif {[string match scan_out* $port] && [$iterm isOutputSignal]} {
              set next [[$inst findITerm A] getNet]
            }
          }
        }
        set net $next
      }
      expect {$reached} "$port does not reach u_lane$index/$lane_pin"
    }
  }
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------
if {[llength $misses]} {
  foreach miss $misses {
    puts "FLOORPLAN MISS $design: $miss"
  }
  puts "FLOORPLAN FAIL $design: [llength $misses] misses in $odb_file"
  exit 1
}
puts "FLOORPLAN PASS $design: $odb_file"

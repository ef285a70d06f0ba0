# ------------------------------------------------------------------
# cts_top.tcl
# Clock root and lane branch of the top
# ------------------------------------------------------------------

set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc ::cts_location {inst} {
  return [lmap value [$inst getLocation] {ord::dbu_to_microns $value}]
}

# ------------------------------------------------------------------
# Switch output gate
# ------------------------------------------------------------------
# The placer pulls the switch's output gate towards the middle of its
# sinks in the bank field, and the placement repair then buffers the
# wire back to the switch (run 21: 1,860 um east, 0.65 ns of buffers).
# The gate goes back beside the stage that drives it, and the buffers
# between them are taken out.
set output_gate [$block findInst u_clk_switch/u_test_mux]
set func_gate   [$block findInst u_clk_switch/u_test_func]
if {$output_gate eq "NULL" || $func_gate eq "NULL"} {
  utl::error FLW 970 "clock switch output stages not found"
}

set wire_buffers {}
set net [[$func_gate findITerm Y] getNet]
while {1} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    break
  }
  set load [[lindex $loads 0] getInst]
  if {![string match sg13g2_buf_* [[$load getMaster] getName]]} {
    break
  }
  lappend wire_buffers [$load getName]
  set net [[$load findITerm X] getNet]
}
if {[llength $wire_buffers]} {
  utl::info FLW 971 "switch output wire buffers taken out: $wire_buffers"
  foreach name [list [[[$func_gate findITerm Y] getNet] getName] {*}[lmap b $wire_buffers {[[[$block findInst $b] findITerm X] getNet] getName]}]] {
    [$block findNet $name] setDoNotTouch 0
  }
  remove_buffers {*}$wire_buffers
  [[$func_gate findITerm Y] getNet] setDoNotTouch 1
}

lassign [$func_gate getLocation] x y
$output_gate setLocation $x [expr {$y + $row_height}]
$output_gate setPlacementStatus PLACED
set root_net [[$output_gate findITerm Y] getNet]
utl::info FLW 972 [format "clock root %s at %.1f %.1f um" [$root_net getName] {*}[cts_location $output_gate]]

# ------------------------------------------------------------------
# Root and lane branch
# ------------------------------------------------------------------
# Each lane adds 1.4 to 1.9 ns of its own tree behind its clock pin and
# its clock gate another 0.6 ns, so the lanes take the clock straight
# from the switch: one buffer at the switch and one between each pair of
# lane clock gates, on the spine's west edge. Every other sink hangs on a
# root buffer at the switch, from which the tree builder starts. The tree
# builder leaves the hand-built nets alone. The lane branch is not yet
# matched to the tree (runs/top_clock_root.rst, run 25).
set lane_gates {}
for {set index 0} {$index < 4} {incr index} {
  set gate [$block findInst u_clock_gate_lane$index/u_icg]
  if {$gate eq "NULL"} {
    utl::error FLW 973 "lane clock gate u_clock_gate_lane$index/u_icg not found"
  }
  lappend lane_gates $gate
}

# Puts a buffer of sg13g2_buf_16 ahead of the given load pins and returns
# it. The tool extends the names that it is given, so the buffer is found
# from the first load pin's new net.
proc ::cts_insert {net pins location name {cell sg13g2_buf_16}} {
  insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
    -load_pins $pins -location $location -buffer_name $name -net_name ${name}_net
  set new_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
  foreach iterm [$new_net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 975 "inserted clock buffer $name not found"
}

set ::hand_clock_nets [list [$root_net getName]]
set ::held_clock_cells [list $output_gate]
lassign [cts_location $output_gate] x y

set lane_pins [lmap gate $lane_gates {get_pins [$gate getName]/CLK}]
set lanes_buffer [cts_insert $root_net $lane_pins [list [expr {$x + 12.0}] $y] clkbuf_lanes]
set lanes_net [[$lanes_buffer findITerm X] getNet]
lappend ::hand_clock_nets [$lanes_net getName]
lappend ::held_clock_cells $lanes_buffer
set ::lane_branch_buffer $lanes_buffer

foreach {side first second} {north 0 1 south 2 3} {
  set gate_a [lindex $lane_gates $first]
  set gate_b [lindex $lane_gates $second]
  lassign [cts_location $gate_a] xa ya
  lassign [cts_location $gate_b] xb yb
  set buffer [cts_insert $lanes_net \
    [list [get_pins [$gate_a getName]/CLK] [get_pins [$gate_b getName]/CLK]] \
    [list [expr {max($xa, $xb) + 8.0}] [expr {($ya + $yb) / 2}]] clkbuf_lanes_$side]
  lappend ::hand_clock_nets [[[$buffer findITerm X] getNet] getName]
  lappend ::held_clock_cells $buffer
}
foreach gate $lane_gates {
  lappend ::hand_clock_nets [[[$gate findITerm GCLK] getNet] getName]
}

# Every clock pin left on the root net moves to the tree's root buffer.
# Buffers stay on the root, which leaves the forwarded clock's output
# buffer there.
set tree_pins {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  lappend tree_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
}
set tree_buffer [cts_insert $root_net $tree_pins \
  [list [expr {$x + 12.0}] [expr {$y - 2 * [ord::dbu_to_microns $row_height]}]] clkbuf_tree]
lappend ::held_clock_cells $tree_buffer
utl::info FLW 974 "[llength $tree_pins] clock pins on [[[$tree_buffer findITerm X] getNet] getName], hand-built nets: $::hand_clock_nets"

# ------------------------------------------------------------------
# Trunk and taps
# ------------------------------------------------------------------
# The builder's own H-tree from the middle of the sinks took 23 stages
# of sg13g2_buf_8 (2.67 ns) and spread the registers over 1.6 ns (run
# 24). The sinks are instead split by the floorplan into the spine's four
# lane slices, the channel segment under each bank and the east strip's
# five rows. Each region has one tap for its registers and banks and one
# for its clock gates, whose registers come 0.5 to 1 ns after the plain
# ones. A tap is a sg13g2_buf_16 at the middle of its pins, fed from the
# root buffer by a chain of its own along the spine and then east along
# its row's channel, where there is room. A repeater every 900 um was
# 0.25 ns a millimetre against 0.32 at 500 um (run 35). The builder builds only the
# taps' nets and the gates' nets below them, and cts_taps.tcl evens out
# the taps after it.
set tree_net [[$tree_buffer findITerm X] getNet]
lappend ::hand_clock_nets [$tree_net getName]
set trunk_step 900.0

# The platform estimates clock wires with the lower layers' resistance,
# 2.5 ohm/um, and the trunk's long wires are routed on Metal4 and Metal5,
# about 0.65 ohm/um, so the tree and its balance are estimated on Metal4.
foreach corner $::env(CORNERS) {
  set_wire_rc -clock -layer Metal4 -corner $corner
}

proc ::box_um {inst} {
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

set ::field_x0 1e9
set ::field_x1 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_lane([0-3])$} $name -> index]} {
    lassign [box_um $inst] x0 y0 x1 y1
    set ::lane_mid($index) [expr {($y0 + $y1) / 2}]
  } elseif {[regexp {^u_bank_q([0-4])_k([0-3])/u_sram/u_macro$} $name -> quad column]} {
    set ::bank_box($quad,$column) [box_um $inst]
    set ::field_x0 [expr {min($::field_x0, [lindex $::bank_box($quad,$column) 0])}]
    set ::field_x1 [expr {max($::field_x1, [lindex $::bank_box($quad,$column) 2])}]
  }
}
if {[array size ::lane_mid] != 4 || [array size ::bank_box] != 20} {
  utl::error FLW 976 "expected 4 lanes and 20 banks"
}

# A row's band runs from the bottom of its channel to the top of its banks
proc ::tap_band {y} {
  for {set quad 0} {$quad < 4} {incr quad} {
    if {$y >= [lindex $::bank_box([expr {$quad + 1}],0) 3]} {
      return $quad
    }
  }
  return 4
}

proc ::channel_mid {quad} {
  set top [lindex $::bank_box($quad,0) 1]
  if {$quad < 4} {
    set bottom [lindex $::bank_box([expr {$quad + 1}],0) 3]
  } else {
    set bottom 0.0
  }
  return [expr {($top + $bottom) / 2}]
}

proc ::tap_region {x y} {
  if {$x < $::field_x0 - 20.0} {
    set best 0
    for {set index 1} {$index < 4} {incr index} {
      if {abs($y - $::lane_mid($index)) < abs($y - $::lane_mid($best))} {
        set best $index
      }
    }
    return spine$best
  }
  set quad [tap_band $y]
  if {$x > $::field_x1 + 10.0} {
    return east$quad
  }
  set best 0
  for {set column 1} {$column < 4} {incr column} {
    set middle [expr {([lindex $::bank_box($quad,$column) 0] + [lindex $::bank_box($quad,$column) 2]) / 2}]
    set best_middle [expr {([lindex $::bank_box($quad,$best) 0] + [lindex $::bank_box($quad,$best) 2]) / 2}]
    if {abs($x - $middle) < abs($x - $best_middle)} {
      set best $column
    }
  }
  return row${quad}_k$best
}

# The forwarded clock's output buffer at the north edge hung on the root
# net, whose 0.22 pF cost the switch's last stage 0.35 ns (run 32). It
# gets a chain of its own from the root buffer, like a tap.
set port_buffers {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]
      && [llength [[[$inst findITerm X] getNet] getBTerms]]} {
    lappend port_buffers $inst
  }
}
foreach inst $port_buffers {
  $inst setPlacementStatus PLACED
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $tree_net
}

# Sinks by region and kind
array unset tap_pins
foreach iterm [$tree_net getITerms] {
  if {![$iterm isInputSignal] || [$iterm getInst] in $port_buffers} {
    continue
  }
  set inst [$iterm getInst]
  lassign [cts_location $inst] sink_x sink_y
  set kind [expr {[string match *lgcp* [[$inst getMaster] getName]] ? "gate" : "reg"}]
  lappend tap_pins([tap_region $sink_x $sink_y]_$kind) \
    [list [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $sink_x $sink_y]
}

# Points every step along a path of corners, short of its end
proc ::trunk_points {corners step} {
  set points {}
  set travelled 0.0
  set next $step
  set total 0.0
  foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
    set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$next <= $travelled + $length && $next < $total - $step / 2} {
      set fraction [expr {($next - $travelled) / max($length, 1e-3)}]
      lappend points [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]
      set next [expr {$next + $step}]
    }
    set travelled [expr {$travelled + $length}]
  }
  return $points
}

lassign [cts_location $tree_buffer] root_x root_y
set ::tap_buffers {}
set chain_heads {}
set chain_ends {}
foreach key [lsort [array names tap_pins]] {
  set pins [lmap entry $tap_pins($key) {lindex $entry 0}]
  set tap_x [expr {[tcl::mathop::+ {*}[lmap entry $tap_pins($key) {lindex $entry 1}]] / [llength $pins]}]
  set tap_y [expr {[tcl::mathop::+ {*}[lmap entry $tap_pins($key) {lindex $entry 2}]] / [llength $pins]}]
  set tap [cts_insert $tree_net $pins [list $tap_x $tap_y] tap_$key]
  lappend ::tap_buffers $tap
  lappend ::held_clock_cells $tap
  lappend chain_ends $key $tap $tap_x $tap_y
}
foreach inst $port_buffers {
  lassign [cts_location $inst] port_x port_y
  lappend chain_ends east[tap_band $port_y]_port $inst $port_x $port_y
}

foreach {key tap tap_x tap_y} $chain_ends {
  if {[string match spine* $key]} {
    set corners [list $root_x $root_y $root_x $tap_y $tap_x $tap_y]
  } else {
    set channel_y [channel_mid [string index [lindex [split $key _] 0] end]]
    set corners [list $root_x $root_y $root_x $channel_y $tap_x $channel_y $tap_x $tap_y]
  }

  # Repeaters from the tap back towards the root
  set head $tap
  set points [trunk_points $corners $trunk_step]
  set count 0
  foreach {point_y point_x} [lreverse $points] {
    set repeater [cts_insert $tree_net [list [get_pins [$head getName]/A]] \
      [list $point_x $point_y] trunk_$key]
    lappend ::hand_clock_nets [[[$repeater findITerm X] getNet] getName]
    lappend ::held_clock_cells $repeater
    set head $repeater
    incr count
  }
  lappend chain_heads [list $head $root_y]
  utl::info FLW 977 [format "chain %s: %d repeaters to %.0f %.0f um" $key $count $tap_x $tap_y]
}

# ------------------------------------------------------------------
# Source clocks
# ------------------------------------------------------------------
# clk_w and clk_n come from the north edge, 1.1 mm from the switch, and
# the builder buffered them as trees of three levels (0.85 ns to the
# switch's gates in run 35). Each gets a chain of its own to a
# sg13g2_buf_16 beside the switch, which drives the switch's pins and
# its test mux.
foreach port {clk_w clk_n} {
  set port_net [[$block findBTerm $port] getNet]
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    lassign [cts_location $inst] pin_x pin_y
    set sum_x [expr {$sum_x + $pin_x}]
    set sum_y [expr {$sum_y + $pin_y}]
  }
  set source_x [expr {$sum_x / [llength $pins]}]
  set source_y [expr {$sum_y / [llength $pins]}]
  set head [cts_insert $port_net $pins [list $source_x $source_y] clkbuf_$port]
  lappend ::hand_clock_nets [[[$head findITerm X] getNet] getName]
  lappend ::held_clock_cells $head
  set box [[$block findBTerm $port] getBBox]
  set port_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set port_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set points [trunk_points [list $port_x $port_y $source_x $port_y $source_x $source_y] $trunk_step]
  foreach {point_y point_x} [lreverse $points] {
    set head [cts_insert $port_net [list [get_pins [$head getName]/A]] [list $point_x $point_y] trunk_$port]
    lappend ::hand_clock_nets [[[$head findITerm X] getNet] getName]
    lappend ::held_clock_cells $head
  }
  lappend ::hand_clock_nets [$port_net getName]
  utl::info FLW 979 [format "%s: %d pins beside the switch, %d repeaters" $port [llength $pins] [expr {[llength $points] / 2}]]
}

# scan_clk drove the test muxes straight from its pin (run 69), and
# every port that switches needs a buffer. It gets a sg13g2_buf_16 just
# inside the core below its pin.
set port_net [[$block findBTerm scan_clk] getNet]
set pins [lmap iterm [$port_net getITerms] {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}]
set box  [[$block findBTerm scan_clk] getBBox]
set core [$block getCoreArea]
set port_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
set port_y [ord::dbu_to_microns [expr {[$core yMax] - 4 * $row_height}]]
set head [cts_insert $port_net $pins [list $port_x $port_y] clkbuf_scan_clk]
lappend ::hand_clock_nets [$port_net getName] [[[$head findITerm X] getNet] getName]
lappend ::held_clock_cells $head
utl::info FLW 979 "scan_clk: [llength $pins] pins behind its port buffer"

# The kit's fanout limit of 8: the root buffer feeds the chains through
# sector buffers of at most 8 chains each, taken in order of the taps.
set heads [lmap entry $chain_heads {lindex $entry 0}]
if {[llength $heads] > 8} {
  set sector_count [expr {([llength $heads] + 7) / 8}]
  set per_sector [expr {([llength $heads] + $sector_count - 1) / $sector_count}]
  for {set first 0} {$first < [llength $heads]} {incr first $per_sector} {
    set group [lrange $heads $first [expr {$first + $per_sector - 1}]]
    set sector [cts_insert $tree_net [lmap inst $group {get_pins [$inst getName]/A}] \
      [list [expr {$root_x + 8.0}] $root_y] clkbuf_sector]
    lappend ::hand_clock_nets [[[$sector findITerm X] getNet] getName]
    lappend ::held_clock_cells $sector
  }
}
utl::info FLW 978 "[llength $::tap_buffers] taps on [llength $heads] chains"

# The builder is kept from moving the root, the lane branch and the
# trunk, and cts.tcl frees them again for the legalizer.
foreach inst $::held_clock_cells {
  $inst setPlacementStatus FIRM
}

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
proc ::cts_insert {net pins location name} {
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$net getName]] \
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

# The builder is kept from moving the root and the lane branch, and
# cts.tcl frees them again for the legalizer.
foreach inst $::held_clock_cells {
  $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------
# cts_taps.tcl
# Delay on early taps of the top's clock trunk
# ------------------------------------------------------------------

# Each tap's subtree is balanced by the builder on its own, and the
# chains from the root differ in length by up to 4 mm, so every tap that
# is early against the latest gets delay cells ahead of it, one a round.
# Each round is legalized before it is measured, since the legalizer
# moves new cells in the crowded spine far enough to matter.
# The lanes count as one more group, at their clock pins' arrival plus
# the lane view's latest insertion, and get their delay ahead of the lane
# branch's buffer.
set block [ord::get_db_block]
set tap_tolerance 0.08
set lane_insertion 1.93
set delay_cells {
  sg13g2_dlygate4sd3_1 0.62
  sg13g2_dlygate4sd2_1 0.33
  sg13g2_dlygate4sd1_1 0.25
  sg13g2_buf_2         0.10
}

proc ::tap_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Latest clock arrival at the registers and banks below a cell, through
# buffers, inverters, delay cells and clock gates
proc ::tap_latest {inst} {
  set latest ""
  set nets [list [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "GCLK"}]] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        foreach output {X Y} {
          set pin [$load findITerm $output]
          if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
            lappend nets [$pin getNet]
          }
        }
        continue
      }
      if {[string match *lgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend nets [[$load findITerm GCLK] getNet]
        continue
      }
      set arrival [get_property [get_pins [$load getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      if {[string is double -strict $arrival] && ($latest eq "" || $arrival > $latest)} {
        set latest $arrival
      }
    }
  }
  return $latest
}

# A delay cell falls 0.03 to 0.07 ns slower than it rises, so a chain of
# them lengthens clk_dp's high phase at the registers behind it (run 116:
# a 5.188 ns high phase, so a 4.812 ns low one, at bank q1_k0's capture
# registers behind five cells). A delay cell ahead of a pin whose high
# phase is already within 0.02 ns of half the period or over it
# therefore sits between two inverters, where its slow edge lengthens
# the low phase instead. The inverters add 0.14 ns or more at the slow
# corner (run 116), and the choice of the cell between them allows for
# 0.2 ns, since a later round makes up a shortfall but not an overshoot.
# Where no delay cell fits between them, a buffer takes its place.
# pclk's cells are left as they are.
set ::tap_inverter_delay 0.2
set ::tap_high_limit [expr {[get_property [get_clocks clk_dp] period] / 2.0 - 0.02}]
set ::tap_inverters 0
proc ::tap_delay {pin amount cells margin location invert} {
  set cell [tap_cell $amount $cells $margin]
  if {$cell eq ""} {
    return 0
  }
  set high [expr {[get_property $pin arrival_max_fall] - [get_property $pin arrival_max_rise]}]
  set inverted 0
  if {$invert && [string match *dlygate* $cell] && $high > $::tap_high_limit} {
    set dlygates [dict filter $cells key *dlygate*]
    set paired [tap_cell [expr {$amount - $::tap_inverter_delay}] $dlygates $margin]
    if {$paired ne ""} {
      set cell $paired
      set inverted 1
    } else {
      set cell [tap_cell $amount [dict filter $cells key *_buf_*] $margin]
      if {$cell eq ""} {
        return 0
      }
    }
  }
  incr ::serial
  set delay [insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins [list $pin] \
    -location $location -buffer_name tapdelay_${::serial}_ -net_name tapdelay_${::serial}_net]
  if {!$inverted} {
    return 1
  }

  # The tool's own edit commands make no net at this level of the
  # hierarchy, so the inverters are made and joined in the database.
  # Clock nets have no module nets.
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_inv_2]
  set cell_db [sta::sta_to_db_inst $delay]
  set input [$cell_db findITerm A]
  set output [$cell_db findITerm X]
  set input_net [$input getNet]
  set output_net [$output getNet]
  incr ::tap_inverters
  set name tapinv_$::tap_inverters
  set first [odb::dbInst_create $block $master ${name}_in]
  set last [odb::dbInst_create $block $master ${name}_out]
  set first_net [odb::dbNet_create $block ${name}_in_net]
  set last_net [odb::dbNet_create $block ${name}_out_net]
  $first_net setSigType CLOCK
  $last_net setSigType CLOCK
  $input disconnect
  [$first findITerm A] connect $input_net
  [$first findITerm Y] connect $first_net
  $input connect $first_net
  $output disconnect
  $output connect $last_net
  [$last findITerm A] connect $last_net
  [$last findITerm Y] connect $output_net
  foreach inverter [list $first $last] {
    $inverter setLocation {*}[$cell_db getLocation]
    $inverter setPlacementStatus PLACED
  }
  return 1
}

# The longest delay cell that fits an amount of delay within a margin
proc ::tap_cell {amount cells margin} {
  foreach {cell delay} $cells {
    if {$amount >= $delay + $margin} {
      return $cell
    }
  }
  return ""
}

# ------------------------------------------------------------------
# Fanout of the tree
# ------------------------------------------------------------------
# The kit's fanout limit of 8 holds on clock nets too, and the builder
# left up to 32 loads on the top buffer of a tap's subtree (run 69). The
# loads of such a net are shared out, from west to east, among buffers
# of the driver's kind placed in the middle of their share.
set max_fanout 8
set crowded {}
foreach net [$block getNets] {
  set driver [tap_driver $net]
  if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] > $max_fanout} {
    lappend crowded [list $driver [lsort -integer -index 0 $loads]]
  }
}
set fan_buffers 0
foreach entry $crowded {
  lassign $entry driver loads
  set shares [expr {([llength $loads] + $max_fanout - 1) / $max_fanout}]
  set size [expr {([llength $loads] + $shares - 1) / $shares}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set share [lrange $loads $first [expr {$first + $size - 1}]]
    set pins {}
    set xs {}
    set ys {}
    foreach load $share {
      lassign $load x y iterm
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lappend xs $x
      lappend ys $y
    }
    set x [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]]
    set y [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
    incr fan_buffers
    insert_buffer -buffer_cell [[$driver getMaster] getName] -net [get_nets -of_objects [lindex $pins 0]] \
      -load_pins $pins -location [list $x $y] -buffer_name clkfan_${fan_buffers}_ \
      -net_name clkfan_${fan_buffers}_net
  }
}
utl::info FLW 989 "[llength $crowded] tree nets over $max_fanout loads, $fan_buffers buffers added"
if {$fan_buffers} {
  detailed_placement
  estimate_parasitics -placement
}

set ::serial 0
set rounds 6
for {set round 1} {$round <= $rounds} {incr round} {
  array unset latest
  foreach tap $::tap_buffers {
    set value [tap_latest $tap]
    if {$value ne ""} {
      set latest([$tap getName]) $value
    }
  }
  set lane_latest ""
  foreach index {0 1 2 3} {
    set arrival [get_property [get_pins u_lane$index/clk] arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set value [expr {$arrival + $lane_insertion}]
      if {$lane_latest eq "" || $value > $lane_latest} {
        set lane_latest $value
      }
    }
  }
  if {[array size latest] == 0 || $lane_latest eq ""} {
    utl::error FLW 990 "no arrivals below the taps or at the lanes"
  }
  set latest([$::lane_branch_buffer getName]) $lane_latest

  set values [lmap name [array names latest] {set latest($name)}]
  set target [tcl::mathfunc::max {*}$values]
  set spread [expr {$target - [tcl::mathfunc::min {*}$values]}]
  utl::info FLW 991 [format "round %d: %d groups, latest %.2f to %.2f ns, lanes %.2f ns" \
    $round [llength $values] [tcl::mathfunc::min {*}$values] $target $lane_latest]
  if {$round == 1} {
    set order [lsort -real -decreasing -stride 2 -index 1 [array get latest]]
    foreach {name value} [lrange $order 0 9] {
      utl::info FLW 995 [format "latest groups: %s %.2f ns" $name $value]
    }
  }
  if {$round > 1 && $spread > $last_spread - 0.02} {
    utl::info FLW 992 [format "round %d: spread %.2f ns against %.2f ns before, no further round" \
      $round $spread $last_spread]
    break
  }
  set last_spread $spread

  set inserted 0
  foreach name [array names latest] {
    set amount [expr {$target - $latest($name)}]
    if {$amount < $tap_tolerance} {
      continue
    }
    set tap [$block findInst $name]
    lassign [lmap value [$tap getLocation] {ord::dbu_to_microns $value}] x y
    incr inserted [tap_delay [get_pins $name/A] $amount $delay_cells -0.05 [list $x $y] 1]
  }
  utl::info FLW 993 "round $round: $inserted delay cells"
  if {$inserted == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# ------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------
# Below a gated tap, a gate with few registers has a shallower subtree
# than one with many, and its registers came up to 0.8 ns early (run 32,
# spine gates' registers from 3.9 to 4.9 ns). Each early gate gets delay
# cells ahead of its clock pin, one a round, towards the taps' target. A
# delay cell's slow edge also slows the gate itself, so a gate's cell is
# chosen 0.05 ns short of the need (run 33 overshot by up to 0.6 ns).
# Only clk_dp's gates are evened out against its taps. pclk's gates took
# 2.8 ns of delay cells each in run 69, which left pclk's registers
# 3.96 ns apart.
set gates {}
foreach inst [$block getInsts] {
  if {[string match *lgcp* [[$inst getMaster] getName]]
      && ![regexp {^(u_clock_gate_lane[0-3]|u_clk_switch)/} [$inst getName]]
      && "clk_dp" in [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]} {
    lappend gates $inst
  }
}
for {set round 1} {$round <= $rounds} {incr round} {
  set inserted 0
  set early_gates 0
  foreach gate $gates {
    set value [tap_latest $gate]
    if {$value eq ""} {
      continue
    }
    set early [expr {$target - $value}]
    if {$early < $tap_tolerance} {
      continue
    }
    incr early_gates
    lassign [lmap value [$gate getLocation] {ord::dbu_to_microns $value}] x y
    incr inserted [tap_delay [get_pins [$gate getName]/CLK] $early $delay_cells 0.05 [list $x $y] 1]
  }
  utl::info FLW 994 "gate round $round: [llength $gates] gates, $early_gates early, $inserted delay cells"
  if {$inserted == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
# A gate whose registers went past the target gives back its last delay
# cell. remove_buffers strips every buffer when its list is empty, and
# the timer finds no cell by a database name with escaped brackets (run
# 48: the write ports' 16 delay cells were not found and 16,276 buffers
# went, the tree's with them). The cells are therefore looked up through
# their output pins, and the stage stops unless every one is found.
set late {}
foreach gate $gates {
  set value [tap_latest $gate]
  if {$value eq "" || $value < $target + $tap_tolerance} {
    continue
  }
  set driver [tap_driver [[$gate findITerm CLK] getNet]]
  if {$driver ne "NULL" && [string match *tapdelay_* [$driver getName]]} {
    lappend late [$driver getName]
  }
}
utl::info FLW 996 "[llength $late] gates past the target give back a delay cell"
utl::info FLW 1065 "$::tap_inverters delay cells between inverters"
if {[llength $late]} {
  set late_cells {}
  foreach name $late {
    lappend late_cells {*}[get_cells -quiet -of_objects [get_pins -quiet $name/X]]
  }
  if {[llength $late_cells] != [llength $late]} {
    utl::error FLW 997 "[llength $late_cells] of [llength $late] delay cells found"
  }
  remove_buffers {*}$late_cells
  estimate_parasitics -placement
}
if {$::tap_inverters} {
  global_connect
}
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------
# pclk
# ------------------------------------------------------------------
# The builder balances each of apb_regs' gates on its own, so pclk's
# gated registers came 0.4 to 0.76 ns after its ungated ones (run 70,
# 0.94 to 1.70 ns). pclk is evened out against its own latest register.
# Registers that hang on a tree buffer beside further buffers first get
# a buffer of their own. Then each cell that drives only register clock
# pins (a leaf buffer, or a gate without buffers below it) gets delay
# cells ahead of it while its registers are early.
proc ::pclk_groups {} {
  set groups [dict create]
  foreach pin [all_registers -clock pclk -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend groups $net $pin
  }
  return $groups
}

proc ::pclk_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]
        && [regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

set split 0
dict for {net pins} [pclk_groups] {
  set driver [tap_driver $net]
  if {$driver eq "NULL" || [pclk_leaf $net]
      || ![regexp {^sg13g2_(buf|slgcp|lgcp)} [[$driver getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]]
  set y [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
  incr split
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
    -location [list $x $y] -buffer_name pclkleaf_${split}_ -net_name pclkleaf_${split}_net
}
utl::info FLW 999 "pclk: $split groups of registers beside tree buffers get a buffer of their own"
if {$split} {
  detailed_placement
  estimate_parasitics -placement
}

# In shift every register takes scan_clk, and the registers on port paths
# must lie within 1.2 ns of their mean, which clk_dp's registers set at
# about 4.2 ns (run 69: pclk's at 0.9 to 1.8 ns, 73 over). pclk is
# therefore brought to 4.2 ns, within its own insertion limit of 4.6 ns,
# by delay cells at its root behind the test mux.
set pclk_target 4.20
proc ::pclk_latest {} {
  set latest 0.0
  foreach pin [all_registers -clock pclk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}
set pclk_root [[sta::sta_to_db_pin [get_pins u_test_mux_pclk/u_mux/X]] getNet]
set root_cells 0
while {$root_cells < 8} {
  set cell [tap_cell [expr {$pclk_target - [pclk_latest]}] $delay_cells 0.25]
  if {$cell eq ""} {
    break
  }
  set loads {}
  foreach iterm [$pclk_root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  lassign [lmap value [[[sta::sta_to_db_pin [get_pins u_test_mux_pclk/u_mux/X]] getInst] getLocation] {ord::dbu_to_microns $value}] x y
  incr ::serial
  insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads \
    -location [list $x $y] -buffer_name pclkroot_${::serial}_ -net_name pclkroot_${::serial}_net
  incr root_cells
  detailed_placement
  estimate_parasitics -placement
}
utl::info FLW 999 [format "pclk: %d delay cells at its root, latest register %.2f ns" $root_cells [pclk_latest]]

set pclk_heads {}
dict for {net pins} [pclk_groups] {
  set driver [tap_driver $net]
  if {$driver ne "NULL" && [pclk_leaf $net]
      && [regexp {^sg13g2_(buf|slgcp|lgcp)} [[$driver getMaster] getName]]} {
    lappend pclk_heads $driver
  }
}
set pclk_heads [lsort -unique $pclk_heads]

for {set round 1} {$round <= $rounds} {incr round} {
  array unset latest
  foreach head $pclk_heads {
    set value [tap_latest $head]
    if {$value ne ""} {
      set latest($head) $value
    }
  }
  if {[array size latest] == 0} {
    utl::error FLW 998 "no pclk registers below its gates and buffers"
  }
  set values [lmap head [array names latest] {set latest($head)}]
  set target [tcl::mathfunc::max $pclk_target {*}$values]
  utl::info FLW 999 [format "pclk round %d: %d heads, latest %.2f to %.2f ns" \
    $round [llength $values] [tcl::mathfunc::min {*}$values] $target]

  set inserted 0
  foreach head [array names latest] {
    set early [expr {$target - $latest($head)}]
    if {$early < $tap_tolerance} {
      continue
    }
    set input_name [expr {[$head findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    set input [get_pins [$head getName]/$input_name]
    lassign [lmap value [$head getLocation] {ord::dbu_to_microns $value}] x y
    incr inserted [tap_delay $input $early $delay_cells 0.05 [list $x $y] 0]
  }
  utl::info FLW 999 "pclk round $round: $inserted delay cells"
  if {$inserted == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

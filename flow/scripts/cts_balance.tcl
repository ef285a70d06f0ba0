# ------------------------------------------------------------------
# cts_balance.tcl
# Delay on early clock leaves after the tree
# ------------------------------------------------------------------

# The tree builder balances each net that it builds on its own, so a
# clock gate's registers arrive after the plain registers. Every leaf
# that is early against the latest sinks gets a delay: a buffer that
# takes over the leaf's register pins and, for more than one buffer's
# worth, delay cells ahead of it. A chain of delay cells is slower than
# the sum of its cells, since each slows the edge into the next, so each
# round adds at most one cell to a leaf and measures again.
set block [ord::get_db_block]
set balance_tolerance 0.10
set balance_buffer_delay 0.15
set delay_cells {
  sg13g2_dlygate4sd3_1 0.62
  sg13g2_dlygate4sd2_1 0.33
  sg13g2_dlygate4sd1_1 0.25
  sg13g2_buf_2         0.10
}

proc ::balance_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival] || [string match *INF* $arrival]} {
    return ""
  }
  return $arrival
}

# clk_dp clock pins of registers and banks by the net that drives them
proc ::balance_groups {} {
  array set group {}
  set pins [concat [all_registers -clock_pins] [get_pins -quiet -hierarchical */A_CLK]]
  foreach pin $pins {
    if {"clk_dp" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    if {[string match u_clk_switch/* [[$db_pin getInst] getName]]} {
      continue
    }
    set arrival [balance_arrival $pin]
    if {$arrival ne ""} {
      lappend group([[$db_pin getNet] getName]) [list $pin $arrival]
    }
  }
  return [array get group]
}

proc ::balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The longest delay cell that fits an amount of delay, or none
proc ::balance_cell {amount cells} {
  foreach {cell delay} $cells {
    if {$amount >= $delay - 0.05} {
      return $cell
    }
  }
  return ""
}

# Puts a cell ahead of the given pins, at the place of the net's driver,
# and returns the cell's input pin
proc ::balance_insert {cell pins} {
  set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
  set driver [balance_driver $net]
  lassign [lmap value [$driver getLocation] {ord::dbu_to_microns $value}] x y
  incr ::balance_serial
  insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $pins \
    -location [list $x $y] -buffer_name clkbal_${::balance_serial}_ \
    -net_name clkbal_${::balance_serial}_net
  set new_driver [balance_driver [[sta::sta_to_db_pin [lindex $pins 0]] getNet]]
  return [get_pins [$new_driver getName]/A]
}

set ::balance_serial 0
set rounds 6
for {set round 1} {$round <= $rounds} {incr round} {
  array unset group
  array unset group_latest
  array set group [balance_groups]
  if {[array size group] == 0} {
    utl::error FLW 985 "no clk_dp clock pins found"
  }

  # The target is the latest leaf but for the last 1%
  set latest {}
  set earliest {}
  foreach net [array names group] {
    set values [lmap entry $group($net) {lindex $entry 1}]
    set group_latest($net) [tcl::mathfunc::max {*}$values]
    lappend latest $group_latest($net)
    lappend earliest [tcl::mathfunc::min {*}$values]
  }
  set latest [lsort -real $latest]
  set target [lindex $latest [expr {int(0.99 * ([llength $latest] - 1))}]]
  set sink_min [tcl::mathfunc::min {*}$earliest]
  set sink_max [lindex $latest end]
  utl::info FLW 983 [format "round %d: %d leaves, sinks %.2f to %.2f ns, target %.2f ns" \
    $round [llength $latest] $sink_min $sink_max $target]

  # Legalizing the new cells moves the tree's own buffers too, so the
  # rounds stop once the spread no longer shrinks
  set spread [expr {$sink_max - $sink_min}]
  if {$round > 1 && $spread > $last_spread - 0.02} {
    utl::info FLW 987 [format "round %d: spread %.2f ns against %.2f ns before, no further round" \
      $round $spread $last_spread]
    break
  }
  set last_spread $spread

  set inserted 0
  foreach net_name [array names group] {
    set early [expr {$target - $group_latest($net_name)}]
    if {$early < $balance_tolerance} {
      continue
    }
    set driver [balance_driver [$block findNet $net_name]]

    # A leaf that has its buffer from an earlier round gets delay cells
    # ahead of that buffer
    if {[string match clkbal_* [$driver getName]]} {
      set head [get_pins [$driver getName]/A]
    } else {
      set head [balance_insert sg13g2_buf_4 [lmap entry $group($net_name) {lindex $entry 0}]]
      set early [expr {$early - $balance_buffer_delay}]
      incr inserted
    }
    set cell [balance_cell $early $delay_cells]
    if {$cell ne ""} {
      balance_insert $cell [list $head]
      incr inserted
    }
  }

  utl::info FLW 984 "round $round: $inserted cells inserted"
  if {$inserted == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

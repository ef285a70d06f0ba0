# ------------------------------------------------------------------
# place_units.tcl
# Units held in their floorplan areas after global placement
# ------------------------------------------------------------------

# Left to itself the placer pulls the write ports and the write selects
# into the middle of the bank field, towards the centre of all their
# loads, and there nothing can be routed north or south over the macros.
# The placer's own fences count the whole die's macros against each
# fence (GPL-0302, a negative target density), so each unit is instead
# moved into its area here, keeping the placer's order of its cells, and
# held there.
set block [ord::get_db_block]
set ::held_areas {}

proc ::um {value} {
  return [ord::microns_to_dbu $value]
}

# Cells of one unit, by a pattern on the instance name
proc ::unit_cells {pattern} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [regexp $pattern [$inst getName]]} {
      lappend cells $inst
    }
  }
  if {[llength $cells] == 0} {
    utl::error FLW 952 "no cell matches $pattern"
  }
  return $cells
}

# Moves the cells of a unit into the box x0 y0 x1 y1 (dbu) and holds
# them there. Each axis keeps the placer's order of the cells but spaces
# them evenly over the box, so that the unit fills its area at its own
# density. Scaled in linearly, the write ports kept the placer's clusters
# at three to six times their density, and legalization packed them into
# full bands (run 41: 60 um bins at 105 to 117% in the spine).
proc ::spread_axis {cells axis low room} {
  set order {}
  foreach inst $cells {
    lappend order [list [lindex [$inst getLocation] $axis] $inst]
  }
  set order [lsort -integer -index 0 $order]
  set count [llength $order]
  set places [dict create]
  set rank 0
  foreach entry $order {
    dict set places [lindex $entry 1] [expr {$low + int(($rank + 0.5) * $room / $count)}]
    incr rank
  }
  return $places
}

proc ::hold_in {name pattern box} {
  lappend ::held_areas $name $pattern $box
  set cells [unit_cells $pattern]
  lassign $box x0 y0 x1 y1
  set room_x [expr {$x1 - $x0 - [[[lindex $cells 0] getMaster] getWidth]}]
  set room_y [expr {$y1 - $y0 - [[[lindex $cells 0] getMaster] getHeight]}]
  set xs [spread_axis $cells 0 $x0 $room_x]
  set ys [spread_axis $cells 1 $y0 $room_y]
  foreach inst $cells {
    $inst setLocation [dict get $xs $inst] [dict get $ys $inst]
    $inst setPlacementStatus FIRM
    lappend ::held_cells $inst
  }
  utl::info FLW 953 [format "%s: %d cells held in %.0f x %.0f um" $name [llength $cells] \
    [ord::dbu_to_microns [expr {$x1 - $x0}]] [ord::dbu_to_microns [expr {$y1 - $y0}]]]
}

# Spreads the cells of a unit evenly over the box x0 y0 x1 y1 (dbu),
# in two dimensions. The cells are dealt into one slice a row in y
# order, each slice taking an equal share of the unit's area, and each
# slice keeps the cells' x order.
proc ::spread_box {cells box} {
  lassign $box x0 y0 x1 y1
  set row_height [[[lindex $cells 0] getMaster] getHeight]
  set slices [expr {max(1, min([llength $cells], ($y1 - $y0) / $row_height))}]
  set slice_height [expr {($y1 - $y0) / double($slices)}]

  # Slices by area, in y order
  set order {}
  set total 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    lappend order [list [lindex [$inst getLocation] 1] $inst $area]
    set total [expr {$total + $area}]
  }
  array set members {}
  set sum 0.0
  foreach entry [lsort -integer -index 0 $order] {
    lassign $entry y inst area
    set slice [expr {min($slices - 1, int(($sum + $area / 2) * $slices / $total))}]
    lappend members($slice) [list [lindex [$inst getLocation] 0] $inst]
    set sum [expr {$sum + $area}]
  }

  # Each cell takes a share of the slice in proportion to its width, in
  # x order
  set room [expr {$x1 - $x0}]
  foreach slice [array names members] {
    set row [lsort -integer -index 0 $members($slice)]
    set width 0.0
    foreach entry $row {
      set width [expr {$width + [[[lindex $entry 1] getMaster] getWidth]}]
    }
    set scale [expr {$room / $width}]
    set y [expr {$y0 + int($slice * $slice_height)}]
    set x $x0
    foreach entry $row {
      set master [[lindex $entry 1] getMaster]
      set share [expr {[$master getWidth] * $scale}]
      [lindex $entry 1] setLocation \
        [expr {max($x0, min(int($x + ($share - [$master getWidth]) / 2), $x1 - [$master getWidth]))}] \
        [expr {min($y, $y1 - [$master getHeight])}]
      set x [expr {$x + $share}]
    }
  }
}

# ------------------------------------------------------------------
# Floorplan areas from the fixed macros
# ------------------------------------------------------------------
array unset lane
array unset bank
set field_x0 1e12
set field_x1 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "deint_lane" && [regexp {^u_lane([0-3])$} [$inst getName] -> index]} {
    set lane($index) [$inst getBBox]
  } elseif {$master eq "RM_IHPSG13_1P_1024x64_c2_bm_bist"
            && [regexp {^u_bank_q([0-4])_k([0-3])/} [$inst getName] -> quad column]} {
    set bank($quad,$column) [$inst getBBox]
    set field_x0 [expr {min($field_x0, [$bank($quad,$column) xMin])}]
    set field_x1 [expr {max($field_x1, [$bank($quad,$column) xMax])}]
  }
}
if {[array size lane] != 4 || [array size bank] != 20} {
  utl::error FLW 954 "expected 4 lanes and 20 banks"
}
set core     [$block getCoreArea]
set halo     [um 6.0]
set spine_x0 [expr {[$lane(0) xMax] + $halo}]
set spine_x1 [expr {$field_x0 - $halo}]

# ------------------------------------------------------------------
# Spine
# ------------------------------------------------------------------
# Each write port lies beside its lane, where the lane's words arrive.
for {set index 0} {$index < 4} {incr index} {
  hold_in write_port$index "^g_port\\\\?\\\[$index\\\\?\\\]\\.u_write_port/" \
    [list $spine_x0 [$lane($index) yMin] $spine_x1 [$lane($index) yMax]]
}

# The units that every port shares are held as compact bands across the
# spine, each as tall as its cell area needs at 30%, because the write
# ports fill the same rows at about 20%. At 40% (45% for the page
# allocator) the two added up to 90 to 98% in 80 um bins after the tree,
# and the detailed router's first shorts gathered there (run 67).
# Spread over the whole spine, the register crossing, the stamp unit and
# the bank arbiter ran their own nets 2 mm north and south, and with the
# page allocator they gave most of the spine's vertical overflow (run 54).
# The APB registers lie at the north end under their pins, since the
# address has half of pclk's period from its pin to the read data
# register (run 52: 1,022 cells over 1 mm of the spine, -0.96 ns). The
# register crossing and the stamp unit follow them south, and the page
# allocator and the bank arbiter lie in the middle, between lanes 1 and 2.
# The bands end west of the write selects' column. Across it, the bank
# arbiter, the page allocator and the selects of row 2 added up to 70% of
# the row channel's mouth with their buffers and diodes, and half of the
# detailed router's last markers lay there (run 104).
proc ::band_height {pattern density width} {
  set area 0
  foreach inst [unit_cells $pattern] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {int($area / ($density * $width))}]
}

set select_x0   [expr {$spine_x1 - [um 200.0]}]
set band_x1     [expr {$select_x0 - $halo}]
set spine_width [expr {$band_x1 - $spine_x0}]
set band_y1 [expr {[$core yMax] - $halo}]
foreach {unit density} {apb_regs 0.30 reg_sync 0.30 stamp_unit 0.30} {
  set band_y0 [expr {$band_y1 - [band_height "^u_$unit/" $density $spine_width]}]
  hold_in $unit "^u_$unit/" [list $spine_x0 $band_y0 $band_x1 $band_y1]
  set band_y1 $band_y0
}

set middle_y [$lane(1) yMin]
set height [band_height {^u_page_alloc/} 0.30 $spine_width]
set band_y0 [expr {$middle_y - $height / 2}]
hold_in page_alloc {^u_page_alloc/} [list $spine_x0 $band_y0 $band_x1 [expr {$band_y0 + $height}]]
set height [band_height {^u_bank_arbiter/} 0.30 $spine_width]
hold_in bank_arbiter {^u_bank_arbiter/} [list $spine_x0 [expr {$band_y0 - $height}] $band_x1 $band_y0]

# ------------------------------------------------------------------
# Row channels: bank interfaces, write selects and row merges
# ------------------------------------------------------------------
# A channel lies below its row, between the macros' keep-outs. A bank's
# interface stays under its bank.
for {set quad 0} {$quad < 5} {incr quad} {
  set row_y0 [$bank($quad,0) yMin]
  if {$quad < 4} {
    set channel_y0 [expr {[$bank([expr {$quad + 1}],0) yMax] + $halo}]
  } else {
    set channel_y0 [expr {[$core yMin] + $halo}]
  }
  set channel_y1 [expr {$row_y0 - $halo}]
  set ::channel($quad) [list $channel_y0 $channel_y1]
  for {set k 0} {$k < 4} {incr k} {
    hold_in bank_q${quad}_k$k "^u_bank_q${quad}_k${k}/" \
      [list [$bank($quad,$k) xMin] $channel_y0 [$bank($quad,$k) xMax] $channel_y1]
  }
  # A write select takes the four write ports' data and addresses and
  # passes one word to its two banks, so it lies at the spine's east
  # edge in its row's channel, and only its output runs east. Under its
  # banks it drew all four ports' words along the row (run 31: 296 of
  # the 923 nets across the middle of row 1).
  foreach pair {0 1} {
    hold_in write_select_q${quad}_p$pair "^u_write_select_q${quad}_p${pair}/" \
      [list $select_x0 $channel_y0 $spine_x1 $channel_y1]
  }
  hold_in read_merge_row$quad "^g_row\\\\?\\\[$quad\\\\?\\\]\\.u_read_merge_row/" \
    [list $field_x0 $channel_y0 $field_x1 $channel_y1]
}

# ------------------------------------------------------------------
# East strip
# ------------------------------------------------------------------
# The final merge takes one word from each row, so it lies in a band
# along the strip's west side, where the rows' words arrive. The
# reorderer, reader, link table and decoder port fill the rest of the
# strip. The link table is read only by the reader, and in the spine its
# 160:1 read select and row decodes lay over the write ports' buses
# (run 103: 594 of the route's 1,097 overflow over the page allocator).
# The top's registers between the reader and the table are held with
# them. Left free, the scan chain kept them in the bank field's channels,
# 3 mm west of both ends (run 106: -6.05 ns on the link read at placement).
set merge_x1 [expr {$field_x1 + [um 70.0]}]
hold_in read_merge {^u_read_merge/} \
  [list [expr {$field_x1 + $halo}] [expr {[$core yMin] + $halo}] $merge_x1 [expr {[$core yMax] - $halo}]]
hold_in east {^(u_reorderer|u_store_reader|u_link_table|u_dec_port)[./]|^(link_read_page|reader_link_next)\\?\[} \
  [list [expr {$merge_x1 + $halo}] [expr {[$core yMin] + $halo}] \
        [expr {[$core xMax] - $halo}] [expr {[$core yMax] - $halo}]]

# ------------------------------------------------------------------
# Clock switch
# ------------------------------------------------------------------
# The switch's stages lie together in the middle of the spine, so that
# its inverting stages stay matched and short. Left to the placer they
# were spread over 1 mm, and the placement repair buffered the net into
# the output gate with 1.1 ns of wire.
# The test muxes and reset synchronizers of the switch's own clocks stay
# with it, since clk_w and clk_n reach them on the same nets as the
# switch (run 31: clk_w's mux at the spine's south end, 1.1 mm past the
# switch, cost the switch 0.4 ns of tree on clk_w).
set switch_x [expr {($spine_x0 + $spine_x1) / 2}]
set switch_y [expr {([$core yMin] + [$core yMax]) / 2}]
hold_in clock_switch {^(u_clk_switch/|u_test_mux_[wn](/|$)|u_reset_sync_[wn]/)} \
  [list [expr {$switch_x - [um 30.0]}] [expr {$switch_y - [um 30.0]}] \
        [expr {$switch_x + [um 30.0]}] [expr {$switch_y + [um 30.0]}]]

# No placement round follows here. With every unit held, only the port
# buffers, reset synchronizers and lane clock gates were left to move
# (330 cells), and the placer diverged on them (GPL-0305, run 46). They
# keep the first round's places until their areas are applied below.

# ------------------------------------------------------------------
# Areas after the last round
# ------------------------------------------------------------------
# The last round frees the held cells so that no area stays over full,
# and in run 30 it pulled 4,730 cells of the page allocator, half of the
# bank arbiter and 726 cells of the reorderer into the row channels. Each
# unit is therefore put back into its area before the repair: a unit
# whose cells mostly lie inside keeps its places and only the strays
# move to the area's edge, and a unit that spread further is scaled
# back in whole, from the span of its inner 96% of cells. A held unit
# with more than 5% of its cells moved is then spread evenly over its
# area again, in its new order, since the strays piled up along the
# edge (run 104: 64 of each write select's 160 cells at the channel's
# mouth).
#
# The east strip's units fill 54% of it, and the last round packs the
# link table, the decoder port and the reorderer into 40 um bins of up
# to 121% (run 107), where the detailed router's markers gathered in run
# 104. Each of its cells is moved halfway to an even spread, which took
# the largest bin to 95% for 0.8 ns of the placement's estimate. An even
# spread cost 2.1 ns, most of it in the reorderer.
set ::unit_areas {}
foreach unit {u_page_alloc u_bank_arbiter u_stamp_unit u_apb_regs u_reg_sync
              u_reset_sync_[a-z]+ u_preset_sync_p u_clock_gate_lane[0-3] u_test_mux_[a-z]+} {
  lappend ::unit_areas $unit "^$unit\(/|\$\)" \
    [list $spine_x0 [expr {[$core yMin] + $halo}] $spine_x1 [expr {[$core yMax] - $halo}]]
}
set ::held_names {}
foreach {name pattern box} $::held_areas {
  lappend ::unit_areas $name $pattern $box
  lappend ::held_names $name
}

proc ::inner_span {values} {
  set values [lsort -integer $values]
  set count [llength $values]
  return [list [lindex $values [expr {$count / 50}]] [lindex $values [expr {$count - 1 - $count / 50}]]]
}

# New coordinate of one axis: strays go to the edge, and a unit whose
# inner span does not fit is scaled into the area.
proc ::area_axis {value low high area_low area_high} {
  if {$low >= $area_low && $high <= $area_high} {
    return [expr {min(max($value, $area_low), $area_high)}]
  }
  set value [expr {min(max($value, $low), $high)}]
  return [expr {$area_low + ($value - $low) * ($area_high - $area_low) / max(1, $high - $low)}]
}

proc ::after_last_round {} {
  foreach {name pattern box} $::unit_areas {
    set cells [unit_cells $pattern]
    lassign $box x0 y0 x1 y1
    set xs {}
    set ys {}
    foreach inst $cells {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    lassign [inner_span $xs] low_x high_x
    lassign [inner_span $ys] low_y high_y
    set moved 0
    foreach inst $cells {
      set master [$inst getMaster]
      lassign [$inst getLocation] x y
      set new_x [area_axis $x $low_x $high_x $x0 [expr {$x1 - [$master getWidth]}]]
      set new_y [area_axis $y $low_y $high_y $y0 [expr {$y1 - [$master getHeight]}]]
      if {$new_x != $x || $new_y != $y} {
        $inst setLocation $new_x $new_y
        incr moved
      }
    }
    utl::info FLW 955 [format "%s: %d of %d cells moved into the area" $name $moved [llength $cells]]
    if {$name eq "east"} {
      set placed [lmap inst $cells {$inst getLocation}]
      spread_box $cells $box
      foreach inst $cells location $placed {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {($x + [lindex $location 0]) / 2}] [expr {($y + [lindex $location 1]) / 2}]
      }
      utl::info FLW 957 "$name: moved halfway to an even spread"
    } elseif {[lsearch -exact $::held_names $name] >= 0 && $moved > 0.05 * [llength $cells]} {
      spread_box $cells $box
      utl::info FLW 957 "$name: spread again over its area"
    }
  }
  split_row_feeds
}

# ------------------------------------------------------------------
# Row feeds
# ------------------------------------------------------------------
# A net from the spine or the east strip into the row channels is split
# into one branch a row, each driven by a buffer at the strip's edge in
# that row's channel. Left whole, its Steiner tree and the repair's
# buffers ran north and south inside the bank field, where only the
# three 40 um gaps of a row carry vertical wires (run 30: 2,464 nets
# across the rows, most of them write data buffered in the field). A net
# from a channel to a strip at another height gets its buffer at the
# strip's edge in the channel, so that it turns there (run 31: the row
# merges' words into the final merge).
set ::feed_x(spine) [expr {$spine_x1 - [um 12.0]}]
set ::feed_x(east)  [expr {$field_x1 + $halo + [um 12.0]}]
set ::field_box     [list [expr {$field_x0 - $halo}] [expr {$field_x1 + $halo}]]
set ::spine_x1      $spine_x1

proc ::row_band {y} {
  for {set quad 0} {$quad < 4} {incr quad} {
    if {$y >= [lindex $::channel($quad) 0]} {
      return $quad
    }
  }
  return 4
}

proc ::feed_buffer {net iterms side quad name} {
  lassign $::channel($quad) y0 y1
  set pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins $pins \
    -location [list [ord::dbu_to_microns $::feed_x($side)] [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]] \
    -buffer_name $name
}

proc ::split_row_feeds {} {
  set block [ord::get_db_block]
  suppress_message RSZ 69
  lassign $::field_box field_x0 field_x1
  set feeds 0
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set field_loads [dict create]
    set strip_loads [dict create]
    set clocked 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      if {[[$iterm getMTerm] getName] in {CLK GATE_N A_CLK clk}} {
        set clocked 1
        break
      }
      lassign [$inst getLocation] x y
      if {$x > $field_x0 && $x < $field_x1} {
        dict lappend field_loads [row_band $y] $iterm
      } else {
        dict lappend strip_loads [expr {$x <= $::spine_x1 ? "spine" : "east"}] [list $iterm $y]
      }
    }
    if {$clocked || $driver eq "" || [[$driver getMaster] getType] ne "CORE"} {
      continue
    }
    lassign [$driver getLocation] x y
    set split 0
    if {$x <= $::spine_x1 || $x >= $field_x1} {
      # From a strip into the rows
      set side [expr {$x <= $::spine_x1 ? "spine" : "east"}]
      dict for {quad iterms} $field_loads {
        lassign $::channel($quad) y0 y1
        if {$y >= $y0 && $y <= $y1} {
          continue
        }
        feed_buffer $net $iterms $side $quad feed_q$quad
        incr feeds
        set split 1
      }
    } else {
      # From a row's channel out to a strip, at another height
      set quad [row_band $y]
      lassign $::channel($quad) y0 y1
      dict for {side entries} $strip_loads {
        set iterms {}
        foreach entry $entries {
          lassign $entry iterm load_y
          if {$load_y < $y0 || $load_y > $y1} {
            lappend iterms $iterm
          }
        }
        if {[llength $iterms]} {
          feed_buffer $net $iterms $side $quad exit_q$quad
          incr feeds
          set split 1
        }
      }
    }
    incr nets $split
  }
  utl::info FLW 956 "$nets nets split into $feeds row feeds and exits"
}

# ------------------------------------------------------------------
# place_units.tcl
# Units held in their floorplan areas after global placement
# ------------------------------------------------------------------

# Left to itself the placer pulls the write ports and the write selects
# into the middle of the bank field, towards the centre of all their
# loads, and there nothing can be routed north or south over the macros.
# The placer's own fences count the whole die's macros against each
# fence (GPL-0302, a negative target density), so each unit is instead
# moved into its area here, keeping the placer's arrangement scaled into
# that area, and held there while the rest is placed again around it.
set block [ord::get_db_block]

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

# Moves the cells into the box x0 y0 x1 y1 (dbu) by scaling their
# placed coordinates, and holds them there.
proc ::hold_in {name cells box} {
  lassign $box x0 y0 x1 y1
  set first [lindex [[lindex $cells 0] getLocation] 0]
  lassign [list $first $first] low_x high_x
  set first [lindex [[lindex $cells 0] getLocation] 1]
  lassign [list $first $first] low_y high_y
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set low_x  [expr {min($low_x, $x)}]
    set high_x [expr {max($high_x, $x)}]
    set low_y  [expr {min($low_y, $y)}]
    set high_y [expr {max($high_y, $y)}]
  }
  set span_x [expr {max(1, $high_x - $low_x)}]
  set span_y [expr {max(1, $high_y - $low_y)}]
  set room_x [expr {$x1 - $x0 - [[[lindex $cells 0] getMaster] getWidth]}]
  set room_y [expr {$y1 - $y0 - [[[lindex $cells 0] getMaster] getHeight]}]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x0 + ($x - $low_x) * $room_x / $span_x}] \
                      [expr {$y0 + ($y - $low_y) * $room_y / $span_y}]
    $inst setPlacementStatus FIRM
    lappend ::held_cells $inst
  }
  utl::info FLW 953 [format "%s: %d cells held in %.0f x %.0f um" $name [llength $cells] \
    [ord::dbu_to_microns [expr {$x1 - $x0}]] [ord::dbu_to_microns [expr {$y1 - $y0}]]]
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
# The other spine units are left to the placer, which keeps them between
# the write ports and the APB pins.
for {set index 0} {$index < 4} {incr index} {
  hold_in write_port$index [unit_cells "^g_port\\\\?\\\[$index\\\\?\\\]\\.u_write_port/"] \
    [list $spine_x0 [$lane($index) yMin] $spine_x1 [$lane($index) yMax]]
}

# ------------------------------------------------------------------
# Row channels: bank interfaces, write selects and row merges
# ------------------------------------------------------------------
# A channel lies below its row, between the macros' keep-outs. A bank's
# interface stays under its bank, a write select under its two banks.
for {set quad 0} {$quad < 5} {incr quad} {
  set row_y0 [$bank($quad,0) yMin]
  if {$quad < 4} {
    set channel_y0 [expr {[$bank([expr {$quad + 1}],0) yMax] + $halo}]
  } else {
    set channel_y0 [expr {[$core yMin] + $halo}]
  }
  set channel_y1 [expr {$row_y0 - $halo}]
  for {set k 0} {$k < 4} {incr k} {
    hold_in bank_q${quad}_k$k [unit_cells "^u_bank_q${quad}_k${k}/"] \
      [list [$bank($quad,$k) xMin] $channel_y0 [$bank($quad,$k) xMax] $channel_y1]
  }
  foreach pair {0 1} {
    set west [expr {min([$bank($quad,$pair) xMin], [$bank($quad,[expr {$pair + 2}]) xMin])}]
    set east [expr {max([$bank($quad,$pair) xMax], [$bank($quad,[expr {$pair + 2}]) xMax])}]
    hold_in write_select_q${quad}_p$pair [unit_cells "^u_write_select_q${quad}_p${pair}/"] \
      [list $west $channel_y0 $east $channel_y1]
  }
  hold_in read_merge_row$quad [unit_cells "^g_row\\\\?\\\[$quad\\\\?\\\]\\.u_read_merge_row/"] \
    [list $field_x0 $channel_y0 $field_x1 $channel_y1]
}

# ------------------------------------------------------------------
# East strip
# ------------------------------------------------------------------
# The final merge takes one word from each row, so it lies in a band
# along the strip's west side, where the rows' words arrive. The
# reorderer, reader and decoder port fill the rest of the strip.
set merge_x1 [expr {$field_x1 + [um 70.0]}]
hold_in read_merge [unit_cells {^u_read_merge/}] \
  [list [expr {$field_x1 + $halo}] [expr {[$core yMin] + $halo}] $merge_x1 [expr {[$core yMax] - $halo}]]
hold_in east [unit_cells {^(u_reorderer|u_store_reader|u_dec_port)[./]}] \
  [list [expr {$merge_x1 + $halo}] [expr {[$core yMin] + $halo}] \
        [expr {[$core xMax] - $halo}] [expr {[$core yMax] - $halo}]]

# ------------------------------------------------------------------
# Clock switch
# ------------------------------------------------------------------
# The switch's stages lie together in the middle of the spine, so that
# its inverting stages stay matched and short. Left to the placer they
# were spread over 1 mm, and the placement repair buffered the net into
# the output gate with 1.1 ns of wire.
set switch_x [expr {($spine_x0 + $spine_x1) / 2}]
set switch_y [expr {([$core yMin] + [$core yMax]) / 2}]
hold_in clock_switch [unit_cells {^u_clk_switch/}] \
  [list [expr {$switch_x - [um 20.0]}] [expr {$switch_y - [um 20.0]}] \
        [expr {$switch_x + [um 20.0]}] [expr {$switch_y + [um 20.0]}]]

global_placement -incremental -timing_driven -routability_driven {*}$::keep_args \
  -density $::env(PLACE_DENSITY)

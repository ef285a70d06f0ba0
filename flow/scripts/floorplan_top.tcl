# ------------------------------------------------------------------
# floorplan_top.tcl
# Top outline, macro placement, pins and power grid
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc
set block [ord::get_db_block]

proc ::microns {value} {
  return [ord::dbu_to_microns $value]
}

proc ::dbu {value} {
  return [ord::microns_to_dbu $value]
}

# ------------------------------------------------------------------
# Scan flops and tie cells
# ------------------------------------------------------------------
# Swapped before the grid exists, since scan_replace fails on a database
# with a power grid.
scan_replace
source [file join [file dirname [info script]] gate_test_enable.tcl]

foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  set tie_cell [get_lib_cells [lindex $tie 0]]
  repair_tie_fanout [get_full_name [lindex $tie_cell 0]]/[lindex $tie 1]
}

# ------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

# ------------------------------------------------------------------
# Macros by function
# ------------------------------------------------------------------
# Lanes by carrier (u_laneL), banks by quad and bank within the quad
# (u_bank_qQ_kK).
array unset lane
array unset bank
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "deint_lane" && [regexp {^u_lane([0-9])$} [$inst getName] -> index]} {
    set lane($index) $inst
  } elseif {$master eq "RM_IHPSG13_1P_1024x64_c2_bm_bist"
            && [regexp {^u_bank_q([0-9])_k([0-9])/} [$inst getName] -> quad column]} {
    set bank($quad,$column) $inst
  }
}
if {[array size lane] != 4 || [array size bank] != 20} {
  utl::error FLW 940 "expected 4 lanes and 20 banks, found [array size lane] and [array size bank]"
}

set lane_master [$lane(0) getMaster]
set sram_master [$bank(0,0) getMaster]
set lane_width  [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set sram_width  [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------
# West to east: a strip for the symbol port buffers, the lanes, the spine,
# the bank field and the strip for the reorderer, reader and decoder
# port. The height is the specification's 2,250 um unless four lanes with
# the narrowest channels need more.
set site_width    0.48
set row_height    3.78
set edge_x        [expr {10 * $site_width}]
set edge_y        $row_height
set port_strip    19.20
set spine_width   800.0
set sram_gap      40.0
set east_width    400.0
set lane_channel_max 40.0
set lane_channel_min [expr {3 * $row_height}]

set field_width [expr {4 * $sram_width + 3 * $sram_gap}]
set core_width  [expr {$port_strip + $lane_width + $spine_width + $field_width + $east_width}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {max(2250.0 - 2 * $edge_y, 4 * $lane_height + 3 * $lane_channel_min)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

set core_x0 $edge_x
set core_y0 $edge_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan \
  -die_area  [list 0 0 [expr {$core_x1 + $edge_x}] [expr {$core_y1 + $edge_y}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site      $::env(PLACE_SITE)

source $::env(MAKE_TRACKS)
source $::env(FASTROUTE_TCL)

if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# ------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------
# R0 down the west edge in carrier order, lane 0 north, on the row grid.
# The channels share what the core height leaves, up to 40 um.
proc ::snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

set lane_channel [expr {min($lane_channel_max, ($core_height - 4 * $lane_height) / 3.0)}]
set lane_channel [snap $lane_channel $row_height]
set lane_x [expr {$core_x0 + $port_strip}]
for {set index 0} {$index < 4} {incr index} {
  set top [expr {$core_y1 - $index * ($lane_height + $lane_channel)}]
  $lane($index) setOrient R0
  $lane($index) setLocation [dbu $lane_x] [dbu [snap [expr {$top - $lane_height}] $row_height]]
  $lane($index) setPlacementStatus FIRM
}
set lanes_x1 [expr {$lane_x + $lane_width}]

# ------------------------------------------------------------------
# Banks
# ------------------------------------------------------------------
# Five rows, one quad each with quad 0 north, of four banks in R0. R0 puts
# the pin edge at the bottom, facing the row's channel, which holds the
# bank interfaces and the read capture flops. The channels below the rows
# share the rest of the core height. Banks k and k + 2 share a write
# select, so a row runs k = 0, 2, 1, 3 from west to east and each select
# lies between its two banks.
set field_x      [snap [expr {$lanes_x1 + $spine_width}] $site_width]
set bank_channel [expr {($core_height - 5 * $sram_height) / 5.0}]
set bank_order   {0 2 1 3}
for {set quad 0} {$quad < 5} {incr quad} {
  set top [expr {$core_y1 - $quad * ($sram_height + $bank_channel)}]
  set y   [snap [expr {$top - $sram_height}] $row_height]
  for {set column 0} {$column < 4} {incr column} {
    set k [lindex $bank_order $column]
    set x [snap [expr {$field_x + $column * ($sram_width + $sram_gap)}] $site_width]
    $bank($quad,$k) setOrient R0
    $bank($quad,$k) setLocation [dbu $x] [dbu $y]
    $bank($quad,$k) setPlacementStatus FIRM
  }
}
set field_x1 [expr {$field_x + $field_width}]

utl::info FLW 941 [format "top core %.2f x %.2f um, lane channels %.2f um, bank channels %.2f um, spine %.2f um, east strip %.2f um" \
  $core_width $core_height $lane_channel $bank_channel [expr {$field_x - $lanes_x1}] [expr {$core_x1 - $field_x1}]]

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------
# A hard ring around every macro keeps cells off its pins and edges, and
# nothing is placed between the lanes. The gaps between the banks of a row
# are soft, so that only buffers land there and the row channels stay
# open at their mouths.
set macro_halo 4.0
set macros {}
foreach index [lsort [array names lane]] {
  lappend macros $lane($index)
}
foreach key [lsort [array names bank]] {
  lappend macros $bank($key)
}
foreach inst $macros {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - [dbu $macro_halo]}] [expr {[$box yMin] - [dbu $macro_halo]}] \
    [expr {[$box xMax] + [dbu $macro_halo]}] [expr {[$box yMax] + [dbu $macro_halo]}]
}
for {set quad 0} {$quad < 5} {incr quad} {
  for {set column 0} {$column < 3} {incr column} {
    set left  [$bank($quad,[lindex $bank_order $column]) getBBox]
    set right [$bank($quad,[lindex $bank_order [expr {$column + 1}]]) getBBox]
    set gap [odb::dbBlockage_create $block [$left xMax] [$left yMin] [$right xMin] [$left yMax]]
    $gap setSoft
  }
}
for {set index 1} {$index < 4} {incr index} {
  set above [$lane([expr {$index - 1}]) getBBox]
  set below [$lane($index) getBBox]
  odb::dbBlockage_create $block [$below xMin] [$below yMax] [$below xMax] [$above yMin]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The strip west of the lanes holds only the symbol port buffers, which
# place.tcl fixes beside their pins. Its rows are shorter than a scan
# flop, so the placer is kept out of it by a soft blockage.
set strip [odb::dbBlockage_create $block [dbu $core_x0] [dbu $core_y0] \
  [dbu [expr {$lane_x - $macro_halo}]] [dbu $core_y1]]
$strip setSoft

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------
# Each lane's symbols enter on the west beside it, the decoder port
# leaves on the east, and APB, clocks, resets and test ports come from
# the north. Clocks, test ports and APB lie right above the spine, since
# a wire from a pin above the bank field would have to run west over the
# macros. Over a lane the top has no free layer but Metal5, and test pins
# placed there left about 280 of the global route's overflow (run 103).
set east {}
set clocks {}
set apb {}
set test {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^sym([0-3])_} $name -> index]} {
    lappend west($index) $name
  } elseif {[string match dec_* $name]} {
    lappend east $name
  } elseif {[string match apb_* $name]} {
    lappend apb $name
  } elseif {$name in {clk_w clk_n pclk scan_clk rst_n presetn clk_dp_out}} {
    lappend clocks $name
  } else {
    lappend test $name
  }
}
for {set index 0} {$index < 4} {incr index} {
  set box [$lane($index) getBBox]
  set_io_pin_constraint -pin_names [lsort -dictionary $west($index)] -group -order \
    -region left:[microns [$box yMin]]-[microns [$box yMax]]
}
set_io_pin_constraint -pin_names [lsort -dictionary $east] -group -order -region right:*
set_io_pin_constraint -pin_names $clocks -region top:[expr {$lanes_x1 + 20}]-[expr {$lanes_x1 + 100}]
set_io_pin_constraint -pin_names [lsort -dictionary $test] -group -order \
  -region top:[expr {$lanes_x1 + 110}]-[expr {$lanes_x1 + 300}]
set_io_pin_constraint -pin_names [lsort -dictionary $apb] -group -order \
  -region top:[expr {$lanes_x1 + 310}]-[expr {$field_x - 20}]
place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 20 -min_distance 2

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------
# Metal1 rails, TopMetal1 straps up and TopMetal2 straps across, with the
# block's supply pins on TopMetal2. The lanes bring their own grid up to
# TopMetal1 and are joined from TopMetal2. The banks' Metal4 supply pins
# are crossed by Metal5 straps, 1.6 um wide every 42 um, which leave
# nearly all Metal5 tracks over a bank to the buses. The straps keep to
# 50 to 303 um above the bank's lower edge. Below about 45 um the bank's
# Metal4 is open, and signals climb there to the pins on its lower edge,
# so a strap in that band shorted against their vias (run 69).
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_stripe -grid top -layer TopMetal2 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

set lane_names {}
foreach index [lsort [array names lane]] {
  lappend lane_names [$lane($index) getName]
}
define_pdn_grid -name lanes -macro -instances $lane_names -grid_over_boundary
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

define_pdn_grid -name banks -macro -cells [$sram_master getName] -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width 1.60 -pitch 84.00 -offset 50.40
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
pdngen

# ------------------------------------------------------------------
# Save
# ------------------------------------------------------------------
report_design_area
orfs_write_db $::env(RESULTS_DIR)/2_floorplan.odb

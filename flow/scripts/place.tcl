# ------------------------------------------------------------------
# place.tcl
# Global placement, scan stitching and legal placement
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/2_floorplan.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------
# The mode's own SDC is read, and a name in it that matches nothing stops
# the stage.
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {[regexp {STA-(0363|0366|0367|0368|0369|0471)} $sdc_messages]} {
  utl::error FLW 920 "$::env(SDC_FILE) names objects that do not exist"
}

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports

# The buffers of the west inputs (the symbols) are fixed at the west end
# of their pin's row, so that they stay beside the pins.
set die [$block getDieArea]
set taken {}
foreach bterm [$block getBTerms] {
  set pin [$bterm getBBox]
  if {[$bterm getIoType] ne "INPUT" || [$pin xMin] != [$die xMin]} {
    continue
  }
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set west_row "NULL"
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]
        && ($west_row eq "NULL" || [$box xMin] < [[$west_row getBBox] xMin])} {
      set west_row $row
    }
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
    if {$west_row eq "NULL" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      continue
    }
    set box [$west_row getBBox]
    set x [$box xMin]
    while {"[$box yMin],$x" in $taken} {
      incr x [[$buffer getMaster] getWidth]
    }
    lappend taken "[$box yMin],$x"
    $buffer setOrient [$west_row getOrient]
    $buffer setLocation $x [$box yMin]
    $buffer setPlacementStatus FIRM
  }
}

# The clock switch is built from hand-picked kit cells whose rise and fall
# delays cancel. Repair leaves clock nets and their drivers alone, and the
# nets between those cells are also marked do-not-touch, so that no buffer
# ever lands inside the switch. The cells themselves stay unmarked, since
# a marked load stops the buffering of the test_mode net.
set switch_cell {^u_clk_switch/u_[a-z_]+$}
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] == 0 || [llength [$net getBTerms]] != 0} {
    continue
  }
  set inside 1
  foreach iterm $iterms {
    if {![regexp $switch_cell [[$iterm getInst] getName]]} {
      set inside 0
    }
  }
  if {$inside} {
    $net setDoNotTouch 1
  }
}

# The timing-driven rounds keep the buffers of their repair, placed where
# the unfinished placement has the cells. A level that moves whole units
# after the first round keeps none (GPL_KEEP_RESIZE_BELOW_OVERFLOW = 0).
set keep_args {}
if {[env_var_exists_and_non_empty GPL_KEEP_RESIZE_BELOW_OVERFLOW]} {
  set keep_args [list -keep_resize_below_overflow $::env(GPL_KEEP_RESIZE_BELOW_OVERFLOW)]
}

global_placement -timing_driven -routability_driven {*}$keep_args \
  -density $::env(PLACE_DENSITY)

# A level's own placement steps, between the first global placement and
# the scan stitching
if {[env_var_exists_and_non_empty POST_GLOBAL_PLACE_TCL]} {
  source $::env(POST_GLOBAL_PLACE_TCL)
}

source [file join [file dirname [info script]] scan_stitch.tcl]

# Cells that a level's own step held (::held_cells) are free again for
# the last round, which starts from their held places and spreads them
# with the rest, so that no held area is left over full.
if {[info exists ::held_cells]} {
  foreach inst $::held_cells {
    $inst setPlacementStatus PLACED
  }
}
global_placement -incremental -timing_driven -routability_driven {*}$keep_args \
  -density $::env(PLACE_DENSITY)

# A level's own step may leave ::after_last_round, which runs ahead of
# the repair.
if {[info procs ::after_last_round] ne ""} {
  ::after_last_round
}

# ------------------------------------------------------------------
# Electrical repair and legal placement
# ------------------------------------------------------------------
estimate_parasitics -placement
repair_design

if {[catch {detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]} message]} {
  orfs_write_db $::env(RESULTS_DIR)/3_place-failed.odb
  error $message
}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------
# A supply pin on no net or an endpoint without a constraint stops the
# stage, and the database is kept as 3_place-failed.odb.
global_connect
set problems {}
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  lappend problems "$open_supplies supply pins are on no net"
}

# A forwarded clock's port (clk_dp_out) is a clock source, not an endpoint.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set unconstrained {}
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {$name ne "" && ![string match Warning* $name] && $name ni $clock_ports} {
    lappend unconstrained $name
  }
}
if {[llength $unconstrained]} {
  puts "Unconstrained endpoints: $unconstrained"
  lappend problems "[llength $unconstrained] endpoints without a constraint"
}

if {[llength $problems]} {
  orfs_write_db $::env(RESULTS_DIR)/3_place-failed.odb
  utl::error FLW 921 [join $problems "; "]
}

# ------------------------------------------------------------------
# Reports and save
# ------------------------------------------------------------------
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3

orfs_write_db $::env(RESULTS_DIR)/3_place.odb

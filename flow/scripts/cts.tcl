# ------------------------------------------------------------------
# cts.tcl
# Clock tree, timing repair and legal placement
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] corner_rc.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# A level's own steps go in PRE_CTS_TCL, ahead of the tree, and in
# POST_CTS_TCL, after the tree and ahead of timing repair.
source_step_tcl PRE CTS

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------
# The top's clock switch is built from matched inverting stages on
# dont_touch nets. The inverter repair would split them and the tree
# builder would buffer them, so in a block with such nets the tree is
# built only on the nets that reach clock pins, each from its own
# driver, and the switch's nets are left as drawn.
set block [ord::get_db_block]
set fixed_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend fixed_nets [$net getName]
  }
}

set clock_pins [all_registers -clock_pins]
foreach master {deint_lane RM_IHPSG13_1P_1024x64_c2_bm_bist} {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
    lappend clock_pins {*}[get_pins -quiet -of_objects $cell -filter "name == clk || name == A_CLK"]
  }
}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"] {
  lappend clock_pins {*}[get_pins -of_objects $cell -filter "name == CLK"]
}
# Nets that a level's own step built by hand (::hand_clock_nets) are
# left as they are.
set hand_nets {}
if {[info exists ::hand_clock_nets]} {
  set hand_nets $::hand_clock_nets
}
set tree_nets {}
foreach pin $clock_pins {
  set net [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
  if {$net ni $fixed_nets && $net ni $hand_nets} {
    lappend tree_nets $net
  }
}
set tree_nets [lsort -unique $tree_nets]

set tree_args {}
if {[llength $fixed_nets] == 0} {
  repair_clock_inverters
} else {
  utl::info FLW 960 "clock tree on [llength $tree_nets] nets, [llength $fixed_nets] dont_touch nets kept"
  set tree_args [list -clk_nets [join $tree_nets " "]]
}

# The tree builder balances the banks' and gates' tree against the
# registers' by delay buffers ahead of the switch output, and stops
# (RSZ-3006) on a dont_touch net there, so the switch's nets are opened
# for the tree and closed again after it. What it put on them is listed.
foreach name $fixed_nets {
  [$block findNet $name] setDoNotTouch 0
}

# The builder balances each clock gate's own subtree, and a macro's
# insertion delay, by delay buffers ahead of it. At the top these
# stacked up on clk_w ahead of every sink (run 19), so the top builds its
# tree without them (CTS_NO_INSERTION_DELAY = 1).
if {[env_var_or_empty CTS_NO_INSERTION_DELAY] eq "1"} {
  lappend tree_args -no_insertion_delay
}

# The kit's fanout limit of 8 holds on clock nets too, so every buffer of
# the tree drives at most 8 sinks.
if {[env_var_or_empty CTS_TREE_BUF] ne ""} {
  lappend tree_args -tree_buf $::env(CTS_TREE_BUF)
}
clock_tree_synthesis {*}$tree_args \
  -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -repair_clock_nets

if {[info exists ::held_clock_cells]} {
  foreach inst $::held_clock_cells {
    $inst setPlacementStatus PLACED
  }
}

foreach name $fixed_nets {
  set net [$block findNet $name]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match u_clk_switch/* [$inst getName]]
        || [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      utl::info FLW 961 "tree cell [$inst getName] ([[$inst getMaster] getName]) on switch net $name"
    }
  }
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# The port budgets count from the mean arrival at the registers, which
# exists only now, so the constraints are read again with the tree marked
# as built. Parasitics are estimated again after the read, since a load
# set later is not seen until then.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
source_step_tcl POST CTS

# The skew report counts the clock gates' own clock pins, which the tree
# clocks about 1 ns ahead of their registers, so it reads far above the
# spread of the registers' arrivals.
puts "Clock tree before repair"
report_clock_skew
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb
if {[env_var_or_empty CTS_TREE_ONLY] eq "1"} {
  utl::info FLW 962 "tree written to 4_1_tree.odb, repair left out"
  exit
}

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------
# Both corners are loaded, so setup is repaired at the slow corner and
# hold at the fast one in the same pass.
repair_timing_helper

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------
# Reports and save
# ------------------------------------------------------------------
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -fields {slew cap fanout} -digits 3

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc

# ------------------------------------------------------------------
# placed_netlist.tcl
# Netlist and estimated SPEF from a placed database
# ------------------------------------------------------------------

# For the checks before a routed database exists. Run in openroad with
# ODB, LIBS (Liberty files, typical corner), NETLIST and SPEF set. With
# SDC set as well, a trial clock tree is built first, so that the clock
# switch check sees a buffered tree.

set_thread_count 1
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Trial clock tree
# ------------------------------------------------------------------
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  read_sdc $::env(SDC)

  # At the top the trees start at the clock muxes, since the nets inside
  # the clock switch are do-not-touch.
  set roots {}
  foreach {pattern pin} {u_clk_switch/u_test_mux Y u_test_mux_*/u_mux X} {
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        lappend roots [[[$inst findITerm $pin] getNet] getName]
      }
    }
  }
  set root_option {}
  if {[llength $roots]} {
    set root_option [list -clk_nets $roots]
  }
  clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8} {*}$root_option \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50
  detailed_placement
  estimate_parasitics -placement
  set_propagated_clock [all_clocks]
  report_clock_skew
}

# ------------------------------------------------------------------
# Names
# ------------------------------------------------------------------
# Icarus rejects an instance that shares its name with a net, as the scan
# port buffers and scan tie cells of the stitching step do. Such an
# instance is renamed here, and the final netlist must not need it.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename "${name}_cell"
    incr renamed
  }
}
puts "placed_netlist: $renamed instances renamed apart from their nets"

write_verilog $::env(NETLIST)
estimate_parasitics -placement -spef_file $::env(SPEF)

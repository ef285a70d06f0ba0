# ------------------------------------------------------------------
# finish.tcl
# Final database, netlist, parasitics and timing report
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
# A level with an ECO stage names its database in FINAL_SOURCE
set source 5_route
if {[env_var_exists_and_non_empty FINAL_SOURCE]} {
  set source $::env(FINAL_SOURCE)
}
read_db $::env(RESULTS_DIR)/$source.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
source_step_tcl PRE FINAL_REPORT

# ------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------
# A net that has the name of an instance loses its parasitics, because
# the SPEF reader takes NAME:N for a pin of that instance. Such nets are
# renamed before anything is written.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    utl::info FLW 952 "net $name renamed ${name}_net"
  }
}

# The database and the DEF are written before extraction, which drops
# the router's patches.
global_connect
orfs_write_db $results/6_final.odb
deleteRoutingObstructions
write_def $results/6_final.def
# Antenna diodes stay in the netlist, since the extracted parasitics name
# their pins. Without them the flat timing check found 1,368 drivers
# without parasitics on run 69's top.
set removed [lsearch -all -inline -not -glob [find_physical_only_masters] sg13g2_antenna*]
write_verilog $results/6_final.v -remove_cells $removed

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------
# The kit's extraction rules are nominal only. As in sign-off, the slow
# and fast corners take the nominal capacitance times 1.12 and 0.88, set
# by the unit in the file's header.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final_typ.spef
file delete $::env(DESIGN_NAME).totCap

set channel [open $results/6_final_typ.spef r]
set nominal [read $channel]
close $channel
foreach {corner scale} {slow 1.12 fast 0.88} {
  if {[regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" scaled] != 1} {
    utl::error FLW 950 "6_final_typ.spef has no *C_UNIT 1 PF line"
  }
  set channel [open $results/6_final_$corner.spef w]
  puts -nonewline $channel $scaled
  close $channel
}
unset nominal scaled

# ------------------------------------------------------------------
# Timing on the extracted parasitics
# ------------------------------------------------------------------
# The parasitics are read again after the constraints, since the timer
# keeps each net's reduced model from the first arrival that the port
# budgets asked for, and a load set after it would be missed.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/6_final_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/6_final_$corner.spef
}
orfs_write_sdc $results/6_final.sdc

set report_file $reports/6_final.rpt
set channel [open $report_file w]
foreach corner $::env(CORNERS) {
  set line [format "%-4s  setup WNS %7.3f TNS %8.3f  hold WNS %7.3f TNS %8.3f ns" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  utl::info FLW 951 $line
  puts $channel $line
}
close $channel
report_design_area                                      >> $report_file
report_clock_skew                                       >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_checks -path_delay max -group_path_count 5 -format end >> $report_file
report_checks -path_delay min -group_path_count 5 -format end >> $report_file
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $report_file
report_checks -path_delay min -fields {slew cap fanout} -digits 3 >> $report_file
puts [exec cat $report_file]
report_cell_usage

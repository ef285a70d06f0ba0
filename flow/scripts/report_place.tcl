# ------------------------------------------------------------------
# report_place.tcl
# Worst paths, congestion and pictures of the placement
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)

# ------------------------------------------------------------------
# Timing and area
# ------------------------------------------------------------------
report_worst_slack -max                            > $reports/3_timing.rpt
report_worst_slack -min                           >> $reports/3_timing.rpt
report_tns                                        >> $reports/3_timing.rpt
report_design_area                                >> $reports/3_timing.rpt
report_checks -path_delay max -group_path_count 20 -format end >> $reports/3_timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} \
  -digits 3                                       >> $reports/3_timing.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 >> $reports/3_timing.rpt

# ------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------
# A global route of the placed design, for the congestion map only. Ten
# rounds of rip-up are enough to show where the overflow stays.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose -congestion_iterations 10 \
  -congestion_report_file $reports/3_congestion.rpt

# ------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------
# About 1,200 pixels across the die
set ::resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]] / 1200.0}]
# The placement is shown as its cell density, since at the top the
# supply straps hide the cells.
set pictures {
  gui::fit
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -resolution $::resolution $::env(REPORTS_DIR)/3_place.png
  gui::set_display_controls "Heat Maps/Placement Density" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing rebuild
  save_image -resolution $::resolution $::env(REPORTS_DIR)/3_congestion.png
}
gui::show $pictures false

# ------------------------------------------------------------------
# picture.tcl
# Layout picture of a level's final database
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

# PICTURE_SOURCE names an earlier stage's database, such as 5_route
set ::picture_source 6_final
if {[env_var_exists_and_non_empty PICTURE_SOURCE]} {
  set ::picture_source $::env(PICTURE_SOURCE)
}
read_db $::env(RESULTS_DIR)/$::picture_source.odb

# About 1,200 pixels across the die, signal wires shown
set ::resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]] / 1200.0}]
set pictures {
  gui::fit
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -resolution $::resolution $::env(REPORTS_DIR)/$::picture_source.png
}
gui::show $pictures false

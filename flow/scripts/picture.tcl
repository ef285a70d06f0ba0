# ------------------------------------------------------------------
# picture.tcl
# Layout picture of a level's final database
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# About 1,200 pixels across the die, signal wires shown
set ::resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]] / 1200.0}]
set pictures {
  gui::fit
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -resolution $::resolution $::env(REPORTS_DIR)/6_final.png
}
gui::show $pictures false

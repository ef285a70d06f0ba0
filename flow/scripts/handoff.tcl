# ------------------------------------------------------------------
# handoff.tcl
# Top views for chip integration
# ------------------------------------------------------------------

# Run once for each corner, with CORNERS naming that corner alone, since
# with several corners loaded the fast view takes the slow delays.
# HANDOFF_MODE names the SDC mode (wideband when unset). The Liberty view
# and the LEF are written in wideband only, the constraints in each mode.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set mode wideband
if {[env_var_exists_and_non_empty HANDOFF_MODE]} {
  set mode $::env(HANDOFF_MODE)
}
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final_$corner.spef

# ------------------------------------------------------------------
# Constraints of the mode
# ------------------------------------------------------------------
# The sign-off modes: shift alone, a functional mode with its case
# analysis. The port budgets are set against this layout's mean clock
# arrival, so the SDC written here holds them as plain numbers.
set ::clock_tree_built 1
set sdc_files [list $::env(TOP_SDC_DIR)/$mode.sdc]
if {$mode ne "shift"} {
  lappend sdc_files $::env(TOP_SDC_DIR)/functional_case.sdc
}
foreach sdc_file $sdc_files {
  read_sdc $sdc_file
}
if {$corner eq "slow"} {
  write_sdc -no_timestamp $handoff/deint_top_$mode.sdc
  utl::info FLW 1020 "constraints of $mode written"
}

# ------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------
# The ports are driven ideally and the clock sources have no latency, as
# in the lane's views, so that the chip's own drivers and tree are added
# once. The parasitics are read again, as the timer keeps the reduced
# nets of the first arrival that the port budgets asked for.
if {$mode eq "wideband"} {
  set_drive 0 [all_inputs]
  read_spef $::env(RESULTS_DIR)/6_final_$corner.spef
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name deint_top_$corner -cell_name deint_top \
    $handoff/deint_top_$corner.lib
  utl::info FLW 1021 "timing view $corner written"
}

# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------
if {$mode eq "wideband" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/deint_top.lef
  utl::info FLW 1022 "LEF written"
}

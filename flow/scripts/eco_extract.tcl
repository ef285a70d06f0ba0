# ------------------------------------------------------------------
# eco_extract.tcl
# Parasitics of the routed database for the timing ECO
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/5_eco.odb
set results $::env(RESULTS_DIR)

# Extraction rewrites the wires that it measures and drops the router's
# patches, so it runs in a session of its own that saves no database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_eco_typ.spef
file delete $::env(DESIGN_NAME).totCap

# Corners as in sign-off: nominal capacitance times 1.12 and 0.88
set channel [open $results/5_eco_typ.spef r]
set nominal [read $channel]
close $channel
foreach {corner scale} {slow 1.12 fast 0.88} {
  if {[regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" scaled] != 1} {
    utl::error FLW 970 "5_eco_typ.spef has no *C_UNIT 1 PF line"
  }
  set channel [open $results/5_eco_$corner.spef w]
  puts -nonewline $channel $scaled
  close $channel
}

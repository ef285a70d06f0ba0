# ------------------------------------------------------------------
# eco_extract.tcl
# Parasitics of the routed database for the timing ECO
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
# The second timing repair extracts the first one's route (ECO_SOURCE).
set eco_source 5_eco
if {[env_var_exists_and_non_empty ECO_SOURCE]} {
  set eco_source $::env(ECO_SOURCE)
}
read_db $::env(RESULTS_DIR)/$eco_source.odb
set results $::env(RESULTS_DIR)

# Extraction rewrites the wires that it measures and drops the router's
# patches, so it runs in a session of its own that saves no database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/${eco_source}_typ.spef
file delete $::env(DESIGN_NAME).totCap

# Corners as in sign-off: nominal capacitance times 1.12 and 0.88
set channel [open $results/${eco_source}_typ.spef r]
set nominal [read $channel]
close $channel
foreach {corner scale} {slow 1.12 fast 0.88} {
  if {[regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" scaled] != 1} {
    utl::error FLW 970 "${eco_source}_typ.spef has no *C_UNIT 1 PF line"
  }
  set channel [open $results/${eco_source}_$corner.spef w]
  puts -nonewline $channel $scaled
  close $channel
}

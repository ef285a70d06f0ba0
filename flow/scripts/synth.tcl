# ------------------------------------------------------------------
# synth.tcl
# Yosys synthesis with clock gating of register enables
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ------------------------------------------------------------------
# Coarse synthesis
# ------------------------------------------------------------------
# Hierarchy is decided after the first coarse pass, then flattened.
synth -run :fine
keep_hierarchy
synth -flatten -run coarse:fine \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

synth -top $::env(DESIGN_NAME) -run fine: \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

chformal -remove
delete t:\$print
renames -wire
opt -purge

# ------------------------------------------------------------------
# Clock gating
# ------------------------------------------------------------------
# Every set of at least SYNTH_GATE_MIN_REGISTERS registers (four unless
# the level sets it) that share a clock and an enable loads through a
# kit clock gate instead of an enable mux per bit. The gate's scan enable
# SCE is tied low here and joined to test_mode at the floorplan, where
# the netlist is flat, so that every gate is open in test. The lane clock
# gates of the RTL already drive their own SCE.
set gate_min_registers 4
if {[env_var_exists_and_non_empty SYNTH_GATE_MIN_REGISTERS]} {
  set gate_min_registers $::env(SYNTH_GATE_MIN_REGISTERS)
}
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $gate_min_registers
opt_clean

# ------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------
if {[env_var_exists_and_non_empty LATCH_MAP_FILE]} {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)

# ------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
log_cmd exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc

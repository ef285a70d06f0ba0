# ------------------------------------------------------------------
# wideband.sdc
# Lane constraints, clk_dp from clk_w
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------
create_clock -name clk_dp -period 10.000 [get_ports clk]
set_clock_uncertainty -setup 0.300 [get_clocks clk_dp]
set_clock_uncertainty -hold  0.050 [get_clocks clk_dp]

# ------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_dp]

# symbol inputs, west: the top's budget plus 0.5 ns for its port buffer and wire
set symbol_inputs [get_ports {sym_i[*] sym_q[*] sym_valid sym_sof sym_pls[*]}]
set_input_delay {*}$outside -max 4.500 $symbol_inputs
set_input_delay {*}$outside -min 0.000 $symbol_inputs

# write port, configuration and reset, east: half the period to the top's registers
set top_inputs [get_ports {wr_ready rst_n cfg_enable cfg_seed[*] cfg_scale[*] cfg_timeout[*]}]
set_input_delay {*}$outside -max 5.000 $top_inputs
set_input_delay {*}$outside -min 0.000 $top_inputs

# write port and frame events, east
set top_outputs [get_ports {wr_valid wr_index[*] wr_data[*] wr_last wr_abort frm_*}]
set_output_delay {*}$outside -max 5.000 $top_outputs
set_output_delay {*}$outside -min 0.000 $top_outputs

# scan ports, free in this mode so that the flow repairs hold on shift paths
set scan_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max 5.000 $scan_inputs
set_input_delay {*}$outside -min 0.000 $scan_inputs

set_output_delay {*}$outside -max 5.000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.000 [get_ports {scan_out[*]}]

# ------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------
# scan_en changes only between scan operations, and shift.sdc times it
# against scan_clk. Here it stays free, so that the shift paths behind it
# get their hold repair, and its own paths carry a bound of half a
# scan_clk period instead of a clk_dp check.

# scan_en to every scan enable
set_max_delay 20.000 -ignore_clock_latency -from [get_ports scan_en]
# scan_en is static in functional operation
set_false_path -hold -from [get_ports scan_en]

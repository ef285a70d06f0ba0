# ------------------------------------------------------------------
# wideband.sdc
# Top constraints, clk_dp from clk_w
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Source clocks
# ------------------------------------------------------------------
create_clock -name clk_w -period 10.000 [get_ports clk_w]
create_clock -name clk_n -period 18.518 [get_ports clk_n]
create_clock -name pclk  -period 20.000 [get_ports pclk]

# ------------------------------------------------------------------
# Clock switch
# ------------------------------------------------------------------
# In wideband the clk_n gate is closed, so clk_n reaches no register
# behind the switch.
set_case_analysis 0 [get_pins u_clk_switch/u_gate_n/GCLK]

# clk_dp is clk_w at the switch output. It is combinational so that its
# latency follows the gate and the OR, and never the path through the
# gate's enable synchronizer.
create_generated_clock -name clk_dp -combinational -divide_by 1 \
  -source [get_ports clk_w] [get_pins u_clk_switch/u_test_mux/Y]

# scan_clk is held low outside scan shift, so that the test muxes pass
# the functional clocks alone.
set_case_analysis 0 [get_ports scan_clk]

# clk_dp_out forwards clk_dp to the front ends and the decoder.
create_generated_clock -name clk_dp_out -divide_by 1 \
  -source [get_pins u_clk_switch/u_test_mux/Y] [get_ports clk_dp_out]

# ------------------------------------------------------------------
# Uncertainty
# ------------------------------------------------------------------
set_clock_uncertainty -setup 0.300 [get_clocks {clk_w clk_dp}]
set_clock_uncertainty -setup 0.556 [get_clocks clk_n]
set_clock_uncertainty -setup 0.600 [get_clocks pclk]
set_clock_uncertainty -hold  0.050 [get_clocks {clk_w clk_n pclk clk_dp}]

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
set datapath [at_mean_arrival clk_dp]
set apb      [at_mean_arrival pclk]

# symbol inputs, west
set_input_delay {*}$datapath -max 4.000 [get_ports sym*]
set_input_delay {*}$datapath -min 0.000 [get_ports sym*]

# decoder port, east
set_input_delay  {*}$datapath -max 4.500 [get_ports dec_ready]
set_input_delay  {*}$datapath -min 0.000 [get_ports dec_ready]
set_output_delay {*}$datapath -max 4.500 [get_ports {dec_data[*] dec_valid dec_sof dec_eof dec_lane[*] dec_pls[*]}]
set_output_delay {*}$datapath -min 0.000 [get_ports {dec_data[*] dec_valid dec_sof dec_eof dec_lane[*] dec_pls[*]}]

# APB, north
set_input_delay  {*}$apb -max 10.000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay  {*}$apb -min 0.000  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb -max 10.000 [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_output_delay {*}$apb -min 0.000  [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]

# Scan ports. The sign-off runs hold test_mode and scan_en at 0
# (functional_case.sdc), while the flow leaves them free so that it
# repairs hold on the shift paths (test_controls.sdc). The outside takes
# a fifth of the period, since the chains that pass through a lane
# already spend half of it inside.
set_input_delay  {*}$datapath -max 2.000 [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay  {*}$datapath -min 0.000 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$datapath -max 2.000 [get_ports {scan_out[*]}]
set_output_delay {*}$datapath -min 0.000 [get_ports {scan_out[*]}]

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------
# scan_en is 0 in the functional modes, and scan stitching joins every
# scan enable to scan_en or ties it low, so every scan flop takes D. The
# kit's scan flops put no condition on the setup check of their scan
# input, so that check stays under the case analysis, against clocks
# that never time a shift. It gets half a scan_clk period and keeps its
# hold check, so that the flow repairs the shift paths. These exceptions
# apply once the chains are stitched.
set scan_data [get_pins -quiet -hierarchical */SCD]
if {[llength $scan_data]} {
  # scan inputs are not selected in the functional modes
  set_max_delay 20.000 -ignore_clock_latency -to $scan_data

  # The chains pass from the switch's flops through clk_w, clk_n and pclk
  # into clk_dp, never back, and every chain ends in clk_dp. Each hop
  # between domains is a crossing of the section below.
}

# ------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------
# rst_n and presetn are asserted asynchronously and released through the
# reset synchronizers, so only a bound of one clk_w period is kept on their
# paths, and no hold check.

# rst_n to its four reset synchronizers
set_max_delay 10.000 -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous to every clock
set_false_path -hold -from [get_ports rst_n]
# presetn to its pclk reset synchronizer
set_max_delay 10.000 -ignore_clock_latency -from [get_ports presetn]
# presetn is asynchronous to pclk
set_false_path -hold -from [get_ports presetn]

# ------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------
# The clocks are asynchronous. Every crossing is bounded to one period of
# the faster clock of the pair, with the clock latency left out, and has
# no hold check.

# APB writes: xfer_* and cfg_bus are held in pclk and taken by clk_dp once
# the request has passed reg_sync's synchronizer
set_max_delay 10.000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_dp]
# held data and the request synchronizer, pclk to clk_dp
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_dp]
# clk_dp reads: xfer_rdata is held in clk_dp until the acknowledge has
# passed its synchronizer, and irq_dp is synchronized in apb_regs
set_max_delay 10.000 -ignore_clock_latency -from [get_clocks clk_dp] -to [get_clocks pclk]
# held data and the acknowledge synchronizer, clk_dp to pclk
set_false_path -hold -from [get_clocks clk_dp] -to [get_clocks pclk]

# MODE into the clk_w side's select synchronizer of the switch
set_max_delay 10.000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_w]
# MODE is held long before and after a switch
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_w]
# MODE into the clk_n side's select synchronizer of the switch
set_max_delay 18.518 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_n]
# MODE is held long before and after a switch
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_n]
# active_w into apb_regs' STATUS synchronizer
set_max_delay 10.000 -ignore_clock_latency -from [get_clocks clk_w] -to [get_clocks pclk]
# active_w is a level taken by a synchronizer
set_false_path -hold -from [get_clocks clk_w] -to [get_clocks pclk]
# active_n into apb_regs' STATUS synchronizer
set_max_delay 18.518 -ignore_clock_latency -from [get_clocks clk_n] -to [get_clocks pclk]
# active_n is a level taken by a synchronizer
set_false_path -hold -from [get_clocks clk_n] -to [get_clocks pclk]

# active_w into the clk_n side's select synchronizer, which keeps the clk_n
# gate shut until the clk_w gate is seen closed
set_max_delay 10.000 -ignore_clock_latency -from [get_clocks clk_w] -to [get_clocks clk_n]
# active_w is a level taken by a synchronizer
set_false_path -hold -from [get_clocks clk_w] -to [get_clocks clk_n]
# active_n into the clk_w side's select synchronizer, likewise
set_max_delay 10.000 -ignore_clock_latency -from [get_clocks clk_n] -to [get_clocks clk_w]
# active_n is a level taken by a synchronizer
set_false_path -hold -from [get_clocks clk_n] -to [get_clocks clk_w]

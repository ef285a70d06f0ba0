# ------------------------------------------------------------------
# shift.sdc
# Top constraints, scan shift on scan_clk
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------
create_clock -name scan_clk -period 40.000 [get_ports scan_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

# ------------------------------------------------------------------
# Test mode
# ------------------------------------------------------------------
# test_mode at 1 selects scan_clk at every test mux (clk_dp, pclk and the
# switch's own synchronizers), and scan_en at 1 puts every scan flop on
# its scan input, as during shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The kit's scan flops put no condition on the setup and hold checks of
# D, so the functional paths into D stay timed although scan_en at 1
# selects SCD, among them the crossings between pclk and clk_dp flops
# that share scan_clk here. No bit moves on them in shift. The scan shift
# simulation (check-scan) shifts every chain with scan_en at 1 and reads
# each flop's bit back through SCD.
set functional_data {}
foreach scan_enable [get_pins -quiet -hierarchical */SCE] {
  foreach pin [get_pins -of_objects [get_cells -of_objects $scan_enable]] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend functional_data $pin
    }
  }
}
if {[llength $functional_data]} {
  # functional data inputs, deselected by scan_en in shift
  set_false_path -to $functional_data
}

# clk_dp_out forwards scan_clk in this mode.
create_generated_clock -name clk_dp_out -divide_by 1 \
  -source [get_ports scan_clk] [get_ports clk_dp_out]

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
set tester [at_mean_arrival scan_clk]

# every port but the clocks
set timed_inputs [all_inputs -no_clocks]
set_input_delay {*}$tester -max 16.000 $timed_inputs
set_input_delay {*}$tester -min 0.000  $timed_inputs

set timed_outputs [get_ports {dec_data[*] dec_valid dec_sof dec_eof dec_lane[*] dec_pls[*] apb_prdata[*] apb_pready apb_pslverr apb_irq scan_out[*]}]
set_output_delay {*}$tester -max 16.000 $timed_outputs
set_output_delay {*}$tester -min 0.000  $timed_outputs

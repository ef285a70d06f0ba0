# ------------------------------------------------------------------
# shift.sdc
# Lane constraints, scan shift on scan_clk
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------
create_clock -name scan_clk -period 40.000 [get_ports clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

# ------------------------------------------------------------------
# Test mode
# ------------------------------------------------------------------
# Hold scan_en at 1 so that every scan flop takes its scan input and only
# the chains are timed, as during shift.
set_case_analysis 1 [get_ports scan_en]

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
set outside [at_mean_arrival scan_clk]

# every port, half the period to the top's scan ports
set timed_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 20.000 $timed_inputs
set_input_delay {*}$outside -min 0.000 $timed_inputs

set_output_delay {*}$outside -max 20.000 [all_outputs]
set_output_delay {*}$outside -min 0.000 [all_outputs]

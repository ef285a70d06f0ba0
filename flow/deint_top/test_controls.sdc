# ------------------------------------------------------------------
# test_controls.sdc
# Free test controls in the flow's functional mode
# ------------------------------------------------------------------

# The flow reads this file after wideband.sdc (flow.sdc). test_mode and
# scan_en stay free here, so that the hold of the shift paths behind
# scan_en is repaired in the flow's one mode. The sign-off runs hold both
# at 0 instead (functional_case.sdc), where these paths do not exist.
# scan_en and test_mode change only between scan operations, and
# shift.sdc times scan_en against scan_clk, so their own paths get half a
# scan_clk period here instead of a clk_dp check.

# scan_en to every scan enable, the lanes' included
set_max_delay 20.000 -ignore_clock_latency -from [get_ports scan_en]
# scan_en is static in functional operation
set_false_path -hold -from [get_ports scan_en]
# test_mode to the test muxes and the clock gates' test enables
set_max_delay 20.000 -ignore_clock_latency -from [get_ports test_mode]
# test_mode is static in functional operation
set_false_path -hold -from [get_ports test_mode]

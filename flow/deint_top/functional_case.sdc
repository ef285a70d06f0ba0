# ------------------------------------------------------------------
# functional_case.sdc
# Test controls held low in the sign-off functional modes
# ------------------------------------------------------------------

# wideband.sdc and narrowband.sdc leave test_mode and scan_en free, so
# that the flow repairs the hold of the shift paths behind them. In
# operation both are 0, and the sign-off run reads this file after each
# functional mode's own SDC. Shift timing is judged in shift.sdc.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

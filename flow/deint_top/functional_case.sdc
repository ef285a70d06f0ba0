# ------------------------------------------------------------------
# functional_case.sdc
# Test controls held low in the sign-off functional modes
# ------------------------------------------------------------------

# In operation test_mode and scan_en are 0, and the sign-off run reads
# this file after each functional mode's own SDC. The flow leaves both
# free instead (test_controls.sdc), and shift timing is judged in
# shift.sdc.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

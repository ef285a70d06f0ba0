# ------------------------------------------------------------------
# flow.sdc
# The flow's constraints of the top
# ------------------------------------------------------------------

# Synthesis copies this file into the build, so the mode's files are
# found through TOP_SDC_DIR, which config.mk sets.
source $::env(TOP_SDC_DIR)/wideband.sdc
source $::env(TOP_SDC_DIR)/test_controls.sdc

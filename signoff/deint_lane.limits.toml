# ------------------------------------------------------------------
# deint_lane.limits.toml
# Lane partition limits from the specification
# ------------------------------------------------------------------

kind = "block"
kit  = "ihp-sg13g2"

# twice the estimate
cells = 32000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "Metal4"
top_supply_layer = "TopMetal1"

# clocks on the lane port clk, first match binds
[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name           = "clk_dp"
modes          = ["wideband"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "clk_dp"
modes          = ["narrowband"]
period_ns      = 18.518
uncertainty_ns = [0.05, 0.556]

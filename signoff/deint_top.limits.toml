# ------------------------------------------------------------------
# deint_top.limits.toml
# Top-level limits from the specification
# ------------------------------------------------------------------

kind = "block"
kit  = "ihp-sg13g2"

# own logic without the lanes, twice the estimate
cells = 26000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

# clocks, first match binds
[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name           = "clk_w"
modes          = ["wideband", "narrowband"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "clk_n"
modes          = ["wideband", "narrowband"]
period_ns      = 18.518
uncertainty_ns = [0.05, 0.556]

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

[[timing.clock]]
name           = "pclk"
modes          = ["wideband", "narrowband"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

# symbol inputs, west
[[timing.port]]
name      = "sym*"
modes     = ["wideband"]
input_ns  = [0.0, 4.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "sym*"
modes     = ["narrowband"]
input_ns  = [0.0, 7.4]
driver    = "sg13g2_buf_4"
load_ff   = 10

# decoder port, east
[[timing.port]]
name      = "dec_*"
modes     = ["wideband"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "dec_*"
modes     = ["narrowband"]
input_ns  = [0.0, 8.3]
output_ns = [0.0, 8.3]
driver    = "sg13g2_buf_4"
load_ff   = 10

# APB, north
[[timing.port]]
name      = "apb_*"
modes     = ["wideband", "narrowband"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# scan shift, every port
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# throughput, latency and clock switch
[[goal]]
figure = "bench_frame_cycles"
max    = 2025

[[goal]]
figure = "bench_release_cycles"
max    = 24

[[goal]]
figure = "bench_switch_ns"
max    = 200

[[goal]]
figure = "bench_min_phase_ns"
min    = 5.0

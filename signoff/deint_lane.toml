# ------------------------------------------------------------------
# deint_lane.toml
# Sign-off configuration of the lane partition
# ------------------------------------------------------------------

include = "signoff/deint_lane.limits.toml"
design  = "designs/deint_lane.json"
patience = 2

[files]
synth = "build/flow/deint_lane/results/1_synth.v"
odb   = "build/flow/deint_lane/results/6_final.odb"
gds   = "build/flow/deint_lane/results/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "wideband"
sdc  = ["flow/deint_lane/wideband.sdc"]

[[mode]]
name = "narrowband"
sdc  = ["flow/deint_lane/narrowband.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/deint_lane/shift.sdc"]

# ------------------------------------------------------------------
# Port budgets of the partition
# ------------------------------------------------------------------
# The symbol inputs come straight from the top's west pins, so the lane
# gets the top's budget plus the wire to its edge. Every other port faces
# the top's spine and gets half a period.
[[timing.port]]
name      = "sym*"
modes     = ["wideband"]
input_ns  = [0.0, 4.5]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["wideband"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "sym*"
modes     = ["narrowband"]
input_ns  = [0.0, 7.9]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["narrowband"]
input_ns  = [0.0, 9.259]
output_ns = [0.0, 9.259]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ------------------------------------------------------------------
# Macros of the bench's surrounding RTL
# ------------------------------------------------------------------
# The lane is tested where it stands, in the top's bench, whose RTL holds
# the store banks.
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after synthesis; functional modes hold scan_en and test_mode low"

[power]
workload = "test=workload"
mode     = "wideband"

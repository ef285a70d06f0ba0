# ------------------------------------------------------------------
# deint_top.toml
# Sign-off configuration of the top level
# ------------------------------------------------------------------

include = "signoff/deint_top.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/deint_top/results/1_synth.v"
odb   = "build/flow/deint_top/results/6_final.odb"
gds   = "build/flow/deint_top/results/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "wideband"
sdc  = ["flow/deint_top/wideband.sdc", "flow/deint_top/functional_case.sdc"]

[[mode]]
name = "narrowband"
sdc  = ["flow/deint_top/narrowband.sdc", "flow/deint_top/functional_case.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/deint_top/shift.sdc"]

# ------------------------------------------------------------------
# Ports without a budget in the specification
# ------------------------------------------------------------------
# Scan ports are static in the functional modes; the SDC gives them a
# fifth of the period so that they are timed all the same.
[[timing.port]]
name      = "scan_*"
modes     = ["wideband"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
modes     = ["narrowband"]
input_ns  = [0.0, 3.704]
output_ns = [0.0, 3.704]
driver    = "sg13g2_buf_4"
load_ff   = 10

# clocks, resets and test controls
[[timing.port]]
name      = "*"
modes     = ["wideband", "narrowband"]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Registers clocked ahead of the switch. In shift they take scan_clk
# through the switch's own test muxes, about 3 ns before clk_dp's
# registers, and the first chain starts on them.
[[timing.offset]]
name   = ["u_clk_switch/u_sync_w/*", "u_clk_switch/u_sync_n/*", "u_reset_sync_w/*", "u_reset_sync_n/*"]
reason = "The clock switch's select synchronizers and the reset synchronizers of clk_w and clk_n are clocked by the source clocks ahead of the switch, by design about 3 ns before clk_dp's registers. Their port paths are rst_n and, in shift, the first chain's scan input; against scan_clk's 40 ns period and 16 ns budgets these keep over 20 ns of setup slack, and the early clock adds to their hold slack."

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# The bank's views give A_DOUT a max_capacitance of 6.4e-14 in a library
# whose capacitance unit is the picofarad, a limit that no cell meets.
# The flow reads it as the 64 fF it means.
[[timing.macro_pin]]
name   = ["u_bank_q*_k*/u_sram/u_macro/A_DOUT*"]
reason = "A_DOUT max_capacitance of 6.4e-14 pF in the kit's bank views is a unit slip for 64 fF, which no driver could meet as written"

[[macro]]
name = "deint_lane"
lef  = "build/flow/deint_lane/results/deint_lane.lef"
gds  = "build/flow/deint_lane/results/6_final.gds"
lib  = { slow = "build/flow/deint_lane/views/deint_lane_slow.lib", typical = "build/flow/deint_lane/views/deint_lane_typ.lib", fast = "build/flow/deint_lane/views/deint_lane_fast.lib" }

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after synthesis; functional modes hold scan_en and test_mode low"

# A chain that passes from one clock-tree branch to the next gets a
# lockup latch (sg13g2_dllrq_1), open while the launching clock is low.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches between clock-tree branches, transparent only while the launching clock is low"

# ------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_sync.request_toggle", "u_reg_sync.acknowledge_toggle", "u_reg_sync.irq_dp"]
reason = "request and acknowledge toggles of the register crossing and the interrupt level, each into a two-flop synchronizer"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_clk_switch.u_sync_w.q", "u_clk_switch.u_sync_n.q"]
gated_by = ["u_apb_regs.mode"]
reason   = "each source's enable into the other source's select synchronizer, where MODE picks the side, and into the APB status synchronizer"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_apb_regs.mode"]
gated_by = ["u_clk_switch.u_sync_w.q", "u_clk_switch.u_sync_n.q"]
reason   = "MODE into each source's select synchronizer; apb_regs holds it until the switch has settled"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.cfg_bus", "u_apb_regs.irq_enable", "u_apb_regs.xfer_addr", "u_apb_regs.xfer_write", "u_apb_regs.xfer_wdata"]
reason = "held in pclk from before the request toggles until xfer_done, and taken in clk_dp only in the strobe cycle after the request synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_sync.xfer_rdata"]
reason = "steady from the acknowledge toggle until the next request, and taken in pclk only with xfer_done after the acknowledge synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
reason = "asserted asynchronously and released through a two-flop reset synchronizer in each clock"

[[crossing]]
scheme = "static"
from   = ["test_mode"]
reason = "test_mode is 0 in the functional modes and changes only with the clocks stopped"

[power]
workload = "test=workload"
mode     = "wideband"

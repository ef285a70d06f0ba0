# ------------------------------------------------------------------
# config.mk
# ORFS settings for the top level
# ------------------------------------------------------------------

FLOW_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RTL_DIR    := $(abspath $(FLOW_DIR)/../rtl)
LANE_BUILD ?= $(abspath $(FLOW_DIR)/../build/flow/deint_lane)

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = deint_top
export DESIGN_NICKNAME = deint_top
export NUM_CORES      ?= 4

# ------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------
export VERILOG_FILES = $(RTL_DIR)/deint_pkg.sv \
                       $(filter-out $(RTL_DIR)/deint_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export TOP_SDC_DIR   = $(FLOW_DIR)/deint_top
export SDC_FILE      = $(FLOW_DIR)/deint_top/flow.sdc

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
# The lane comes in as its abstract from the lane's own run. The bank's
# Liberty views are run-time copies from flow.mk, whose A_DOUT limit of
# 6.4e-14 pF is read as the 64 fF it means.
SRAM      = RM_IHPSG13_1P_1024x64_c2_bm_bist
SRAM_LIBS = $(abspath $(FLOW_DIR)/../build/flow/kit)
LANE_LEF ?= $(LANE_BUILD)/results/deint_lane.lef

export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/$(SRAM).lef $(LANE_LEF)
export ADDITIONAL_GDS       = $(PLATFORM_DIR)/gds/$(SRAM).gds $(LANE_BUILD)/results/6_final.gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_LIBS)/$(SRAM)_slow_1p08V_125C.lib \
                              $(LANE_BUILD)/views/deint_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_LIBS)/$(SRAM)_fast_1p32V_m55C.lib \
                              $(LANE_BUILD)/views/deint_lane_fast.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_LIBS)/$(SRAM)_typ_1p20V_25C.lib \
                              $(LANE_BUILD)/views/deint_lane_typ.lib
export ADDITIONAL_LIBS      = $(SRAM_LIBS)/$(SRAM)_typ_1p20V_25C.lib
export LIB_FILES            = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
# The lane is a black box here, so the top synthesizes before the lane's
# views exist.
export SYNTH_SCRIPT           = $(FLOW_DIR)/scripts/synth.tcl
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export SYNTH_BLACKBOXES       = deint_lane
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 10000

# Groups of three registers get a clock gate. Each of the page
# allocator's 160 pages loads its lane and open bit together, and a gate
# a page in place of three load selects keeps the top within the size
# check (38,242 cells against 39,000).
export SYNTH_GATE_MIN_REGISTERS = 3

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS        = $(FLOW_DIR)/scripts/make_tracks.tcl
export FASTROUTE_TCL      = $(FLOW_DIR)/scripts/fastroute.tcl
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5
export SCAN_CHAINS        = 8

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------
# The core outside the macros is a third full, so a low density spreads
# the write ports and the east units instead of packing them beside
# their pins (runs/top_placement_route.rst, run 15).
export PLACE_DENSITY          = 0.50
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scripts/place_units.tcl
export DETAIL_PLACEMENT_ARGS ?= -max_displacement {1000 200}

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------
export CTS_CLUSTER_SIZE     = 8
# Without the gates' insertion delay, since balancing by delay buffers
# put 1.7 ns on clk_w ahead of every sink (runs/top_clock_tree.rst, run 21)
export CTS_NO_INSERTION_DELAY = 1
export CTS_CLUSTER_DIAMETER = 50
export CTS_BUF_DISTANCE     = 100
export CTS_BUF_LIST         = sg13g2_buf_4 sg13g2_buf_8
export SETUP_SLACK_MARGIN   = 0.0
export HOLD_SLACK_MARGIN    = 0.05

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# First pass to GDS: the global route may overflow and the detailed route
# may end with markers, which the sign-off run counts. Its rounds are cut
# to bound the time that an overflowing route takes.
export ROUTE_ALLOW_VIOLATIONS       = 1
export DETAILED_ROUTE_END_ITERATION = 20
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1

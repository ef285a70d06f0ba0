# ------------------------------------------------------------------
# sim.mk
# Scan, four-state reset and clock switch netlist checks
# ------------------------------------------------------------------

# Included by the root Makefile. SIM_SOURCE=dev runs the checks on the
# netlists that sim-dev-netlists writes from the placed databases.

BUILD       ?= build
SIM_SOURCE  ?= final
SIM_BUILD   ?= $(BUILD)/sim
SIM_JOBS    ?= 2
SIM_CORNERS ?= slow,typ,fast
SIM_DIR     := checks/sim
SIM_FLOW    := $(BUILD)/flow
SIM_DEV     := $(SIM_BUILD)/dev

ifeq ($(SIM_SOURCE),dev)
SIM_LANE_NETLIST ?= $(SIM_DEV)/deint_lane.v
SIM_TOP_NETLIST  ?= $(SIM_DEV)/deint_top.v
SIM_LANE_SPEF    ?= $(SIM_DEV)/deint_lane.spef
SIM_TOP_SPEF     ?= $(SIM_DEV)/deint_top.spef
else
SIM_LANE_NETLIST ?= $(SIM_FLOW)/deint_lane/results/6_final.v
SIM_TOP_NETLIST  ?= $(SIM_FLOW)/deint_top/results/6_final.v
SIM_LANE_SPEF    ?= $(SIM_FLOW)/deint_lane/results/6_final_{corner}.spef
SIM_TOP_SPEF     ?= $(SIM_FLOW)/deint_top/results/6_final_{corner}.spef
endif
SIM_LANE_VIEWS   ?= $(SIM_FLOW)/deint_lane/views/deint_lane_{corner}.lib
SIM_SRAM_LIBS    ?= $(SIM_FLOW)/kit
SIM_HANDOFF      ?= $(BUILD)/handoff/switch

SIM_KIT_MODELS := $(SIM_BUILD)/kit/sg13g2_stdcell_qdelay.v
SIM_LANE_ARGS  := --netlist $(SIM_LANE_NETLIST) --models $(SIM_KIT_MODELS)
SIM_TOP_ARGS   := --netlist $(SIM_TOP_NETLIST) --lane-netlist $(SIM_LANE_NETLIST) --models $(SIM_KIT_MODELS)

.PHONY: check-scan check-reset4 check-switch sim-dev-netlists

$(SIM_KIT_MODELS): $(SIM_DIR)/kit_models.py
	mkdir -p $(@D)
	python3 $(SIM_DIR)/kit_models.py $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v $@

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------
# Both levels run even when the first fails, and the target fails if
# either does.
check-scan: $(SIM_KIT_MODELS)
	status=0; \
	python3 $(SIM_DIR)/scan_check.py --level deint_lane $(SIM_LANE_ARGS) --work $(SIM_BUILD)/scan_lane || status=1; \
	python3 $(SIM_DIR)/scan_check.py --level deint_top $(SIM_TOP_ARGS) --work $(SIM_BUILD)/scan_top || status=1; \
	exit $$status

check-reset4: $(SIM_KIT_MODELS)
	status=0; \
	python3 $(SIM_DIR)/reset_check.py --level deint_lane $(SIM_LANE_ARGS) --work $(SIM_BUILD)/reset_lane || status=1; \
	python3 $(SIM_DIR)/reset_check.py --level deint_top $(SIM_TOP_ARGS) --work $(SIM_BUILD)/reset_top || status=1; \
	exit $$status

check-switch:
	python3 $(SIM_DIR)/switch_check.py \
	  --top-netlist $(SIM_TOP_NETLIST) --lane-netlist $(SIM_LANE_NETLIST) \
	  --top-spef '$(SIM_TOP_SPEF)' --lane-spef '$(SIM_LANE_SPEF)' \
	  --top-sdc flow/deint_top/wideband.sdc --lane-sdc flow/deint_lane/wideband.sdc \
	  --lane-views '$(SIM_LANE_VIEWS)' --sram-libs $(SIM_SRAM_LIBS) \
	  --corners $(SIM_CORNERS) --jobs $(SIM_JOBS) \
	  --work $(SIM_BUILD)/switch --handoff $(SIM_HANDOFF)

# ------------------------------------------------------------------
# Development netlists
# ------------------------------------------------------------------
# From the placed databases, with a trial clock tree and estimated
# parasitics, for work before the routed netlists exist.
SIM_TYP_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

sim-dev-netlists:
	mkdir -p $(SIM_DEV)
	ODB=$(SIM_FLOW)/deint_lane/results/3_place.odb LIBS="$(SIM_TYP_LIB)" \
	  SDC=flow/deint_lane/wideband.sdc NETLIST=$(SIM_DEV)/deint_lane.v SPEF=$(SIM_DEV)/deint_lane.spef \
	  openroad -no_init -no_splash -exit $(SIM_DIR)/placed_netlist.tcl > $(SIM_DEV)/deint_lane.log 2>&1
	ODB=$(SIM_FLOW)/deint_top/results/3_place.odb \
	  LIBS="$(SIM_TYP_LIB) $(SIM_SRAM_LIBS)/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib \
	  $(SIM_FLOW)/deint_lane/views/deint_lane_typ.lib" \
	  SDC=flow/deint_top/wideband.sdc NETLIST=$(SIM_DEV)/deint_top.v SPEF=$(SIM_DEV)/deint_top.spef \
	  openroad -no_init -no_splash -exit $(SIM_DIR)/placed_netlist.tcl > $(SIM_DEV)/deint_top.log 2>&1

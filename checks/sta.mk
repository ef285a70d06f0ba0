# ------------------------------------------------------------------
# sta.mk
# Flat timing, clock tree and lane utilization checks
# ------------------------------------------------------------------

STA_FLOW    ?= $(CURDIR)/build/flow
STA_BUILD   ?= $(CURDIR)/build/sta
STA_SCRIPTS := $(CURDIR)/checks/sta
STA_THREADS ?= 1

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------
STA_TOP_NETLIST    ?= $(STA_FLOW)/deint_top/results/6_final.v
STA_LANE_NETLIST   ?= $(STA_FLOW)/deint_lane/results/6_final.v
STA_TOP_SPEF_SLOW  ?= $(STA_FLOW)/deint_top/results/6_final_slow.spef
STA_TOP_SPEF_FAST  ?= $(STA_FLOW)/deint_top/results/6_final_fast.spef
STA_LANE_SPEF_SLOW ?= $(STA_FLOW)/deint_lane/results/6_final_slow.spef
STA_LANE_SPEF_FAST ?= $(STA_FLOW)/deint_lane/results/6_final_fast.spef
STA_LANE_ODB       ?= $(STA_FLOW)/deint_lane/results/6_final.odb
STA_SDC_DIR        ?= $(CURDIR)/flow/deint_top

# ideal only for databases without a clock tree
STA_CLOCKS ?= propagated

# Liberty of the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners.
# The bank has no -40 C view, so its -55 C view stands in.
STA_KIT_LIB      ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
STA_SRAM         := RM_IHPSG13_1P_1024x64_c2_bm_bist
STA_LIBERTY_SLOW ?= $(STA_KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(STA_FLOW)/kit/$(STA_SRAM)_slow_1p08V_125C.lib
STA_LIBERTY_FAST ?= $(STA_KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $(STA_FLOW)/kit/$(STA_SRAM)_fast_1p32V_m55C.lib

# ------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------
STA_FLAT_RUNS  := $(foreach mode,wideband narrowband shift,$(foreach corner,slow fast,sta-flat-$(mode)-$(corner)))
STA_CLOCK_RUNS := $(foreach mode,wideband narrowband,$(foreach corner,slow fast,sta-clocks-$(mode)-$(corner)))

.PHONY: check-flat check-clocks check-lane-util sta-placed-views $(STA_FLAT_RUNS) $(STA_CLOCK_RUNS)

check-flat:   $(STA_FLAT_RUNS)
check-clocks: $(STA_CLOCK_RUNS)

# the stem of a run is MODE-CORNER
sta_mode   = $(word 1,$(subst -, ,$*))
sta_corner = $(word 2,$(subst -, ,$*))
sta_pick   = $(if $(filter slow,$(sta_corner)),$(1),$(2))

# OpenSTA session of one run, with $(1) the script, $(2) the output
# folder and $(3) the verdict label
define sta_session
	@mkdir -p $(STA_BUILD)/$(2)
	@STA_MODE=$(sta_mode) STA_CORNER=$(sta_corner) \
	  STA_OUT=$(STA_BUILD)/$(2) STA_CLOCKS=$(STA_CLOCKS) \
	  STA_LIBERTY="$(call sta_pick,$(STA_LIBERTY_SLOW),$(STA_LIBERTY_FAST))" \
	  STA_TOP_NETLIST=$(STA_TOP_NETLIST) STA_LANE_NETLIST=$(STA_LANE_NETLIST) \
	  STA_TOP_SPEF=$(call sta_pick,$(STA_TOP_SPEF_SLOW),$(STA_TOP_SPEF_FAST)) \
	  STA_LANE_SPEF=$(call sta_pick,$(STA_LANE_SPEF_SLOW),$(STA_LANE_SPEF_FAST)) \
	  STA_SDC="$(STA_SDC_DIR)/$(sta_mode).sdc$(if $(filter shift,$(sta_mode)),, $(STA_SDC_DIR)/functional_case.sdc)" \
	  sta -no_init -no_splash -threads $(STA_THREADS) -exit $(STA_SCRIPTS)/$(1) \
	  >$(STA_BUILD)/$(2)/session.log 2>&1; \
	status=$$?; \
	grep -E '^$(3) (NOTE|MISS|PASS|FAIL)' $(STA_BUILD)/$(2)/session.log; \
	if [ $$status -ne 0 ] || ! grep -q '^$(3) PASS' $(STA_BUILD)/$(2)/session.log; then \
	  grep -q '^$(3) FAIL' $(STA_BUILD)/$(2)/session.log || \
	    echo "$(3) FAIL $*: session ended with status $$status and no verdict ($(STA_BUILD)/$(2)/session.log)"; \
	  exit 1; \
	fi
endef

$(STA_FLAT_RUNS): sta-flat-%:
	$(call sta_session,flat_timing.tcl,flat/$*,FLAT)

$(STA_CLOCK_RUNS): sta-clocks-%:
	$(call sta_session,clock_tree.tcl,clocks/$*,CLOCKS)

check-lane-util:
	@mkdir -p $(STA_BUILD)/lane_util
	@STA_LANE_ODB=$(STA_LANE_ODB) openroad -no_init -no_splash -threads $(STA_THREADS) -exit \
	  $(STA_SCRIPTS)/lane_utilization.tcl >$(STA_BUILD)/lane_util/session.log 2>&1; \
	status=$$?; \
	grep -E '^LANE UTILIZATION (MISS|PASS|FAIL)' $(STA_BUILD)/lane_util/session.log; \
	if [ $$status -ne 0 ] || ! grep -q '^LANE UTILIZATION PASS' $(STA_BUILD)/lane_util/session.log; then \
	  grep -q '^LANE UTILIZATION FAIL' $(STA_BUILD)/lane_util/session.log || \
	    echo "LANE UTILIZATION FAIL: session ended with status $$status and no verdict ($(STA_BUILD)/lane_util/session.log)"; \
	  exit 1; \
	fi

# ------------------------------------------------------------------
# Views of the placed databases, before routing
# ------------------------------------------------------------------
# The views are written to STA_BUILD/placed. The checks run on them when
# STA_TOP_NETLIST, STA_LANE_NETLIST and the four SPEF names point there.
STA_PLACED_LIBERTY = $(STA_KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib

sta-placed-views:
	@mkdir -p $(STA_BUILD)/placed
	for level in deint_lane deint_top; do \
	  STA_VIEW_LIBERTY=$(STA_PLACED_LIBERTY) STA_VIEW_ODB=$(STA_FLOW)/$$level/results/3_place.odb \
	  STA_VIEW_NETLIST=$(STA_BUILD)/placed/$$level.v STA_VIEW_SPEF=$(STA_BUILD)/placed/$$level.spef \
	  openroad -no_init -no_splash -threads $(STA_THREADS) -exit $(STA_SCRIPTS)/placed_views.tcl \
	    >$(STA_BUILD)/placed/$$level.log 2>&1 || exit 1; \
	done

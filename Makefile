# ------------------------------------------------------------------
# Makefile
# Build, test and sign-off entry points
# ------------------------------------------------------------------

SHELL      := /bin/bash
NUM_CORES  ?= 4
BUILD      ?= build
SIGNOFF    ?= signoff

RTL_FILES  := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")
TB_FILES   := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['bench']['files']))")

.PHONY: all lint model-test cases model test ci-signoff early signoff handoff clean

all: test

# ------------------------------------------------------------------
# RTL checks
# ------------------------------------------------------------------
LINT_REF   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LINT_LIB   := $(LINT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
LINT_SRAM  := $(LINT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
              $(LINT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

$(BUILD)/lint/kit_stubs.v: scripts/kit_stubs.py $(RTL_FILES)
	mkdir -p $(@D)
	python3 scripts/kit_stubs.py $(LINT_LIB) $@ $(RTL_FILES)

# warnings inside the kit's SRAM model are not the project's
$(BUILD)/lint/kit.vlt:
	mkdir -p $(@D)
	printf '`verilator_config\nlint_off -file "$(LINT_REF)/*"\n' >$@

lint: $(BUILD)/lint/kit_stubs.v $(BUILD)/lint/kit.vlt
	verilator --lint-only -Wall -Wno-DECLFILENAME --timescale 1ns/1ps -DFUNCTIONAL \
	  --top-module deint_top $(BUILD)/lint/kit.vlt $(RTL_FILES) $(BUILD)/lint/kit_stubs.v $(LINT_SRAM)

# ------------------------------------------------------------------
# Reference model and generated test cases
# ------------------------------------------------------------------
model-test:
	cd model && python3 -m unittest -v test_model

cases:
	python3 model/gen_cases.py

# ------------------------------------------------------------------
# Protocol models (outside CI)
# ------------------------------------------------------------------
model:
	$(MAKE) -C murphi model

# ------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------
-include flow/flow.mk

# ------------------------------------------------------------------
# Floorplan and scan targets of one level
# ------------------------------------------------------------------
.PHONY: lane-check top-check

lane-check: lane-place
	$(call orfs,deint_lane) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

top-check: top-place
	$(call orfs,deint_top) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# ------------------------------------------------------------------
# Project checks on the final layout
# ------------------------------------------------------------------
-include checks/sta.mk
-include checks/sim.mk

OWN_CHECKS := check-lane-util check-flat check-clocks check-scan check-reset4 check-switch

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------
# Both levels from a clean checkout to GDS, then the sign-off command at
# each level and the project's own checks. Every check runs, and the
# target fails if any of them failed.
signoff:
	$(MAKE) lane-gds lane-views
	$(MAKE) top-gds
	status=0; \
	$(SIGNOFF) run signoff/deint_lane.toml --out $(BUILD)/signoff/deint_lane || status=1; \
	$(SIGNOFF) run signoff/deint_top.toml --out $(BUILD)/signoff/deint_top || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------
test:
	bash scripts/ci_checks.sh

clean:
	rm -rf $(BUILD)/ci

# ------------------------------------------------------------------
# Layout pictures for runs/ (made by flow/scripts/report_place.tcl)
# ------------------------------------------------------------------
.PHONY: pictures

pictures:
	mkdir -p runs/pictures
	convert $(FLOW_BUILD)/deint_lane/reports/3_place.png -resize 640x -colors 32 -strip runs/pictures/deint_lane_place.png
	convert $(FLOW_BUILD)/deint_top/reports/3_place.png -resize 640x -colors 32 -strip runs/pictures/deint_top_place.png
	convert $(FLOW_BUILD)/deint_top/reports/3_congestion.png -resize 640x -colors 32 -strip runs/pictures/deint_top_congestion.png

.PHONY: lane-picture
lane-picture: $(FLOW_BUILD)/deint_lane/reports/6_final.png
	mkdir -p runs/pictures
	convert $< -resize 640x -colors 64 -strip runs/pictures/deint_lane_final.png

.PHONY: top-picture
top-picture: $(FLOW_BUILD)/deint_top/reports/6_final.png
	mkdir -p runs/pictures
	convert $< -resize 640x -colors 64 -strip runs/pictures/deint_top_final.png

.PHONY: top-route-picture
top-route-picture: $(FLOW_BUILD)/deint_top/reports/5_route.png
	mkdir -p runs/pictures
	convert $< -resize 640x -colors 64 -strip runs/pictures/deint_top_route.png

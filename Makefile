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
KIT_REF    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS := -v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              -v $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
              -v $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --timescale 1ns/1ps -DFUNCTIONAL \
	  --top-module deint_top $(RTL_FILES) $(KIT_MODELS)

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
# Continuous integration
# ------------------------------------------------------------------
test:
	bash scripts/ci_checks.sh

clean:
	rm -rf $(BUILD)/ci

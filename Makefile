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
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module deint_top $(RTL_FILES)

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

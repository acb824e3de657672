# ============================================================================
# Makefile
# Build, test and sign-off targets of dpll_array
# ============================================================================

SHELL      := /bin/bash
BUILD      ?= build
PYTHON     ?= python3
SIGNOFF    ?= signoff
CONFIG     := signoff/dpll_array.toml
NUM_CORES  ?= 8
export NUM_CORES

RTL        := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
KIT_CELLS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
KIT_UDP    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
KIT_SRAM   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS := $(KIT_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
               $(KIT_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
               $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: all model vectors lint bench function fourstate check-negative test ci early clean

all: place

# ----------------------------------------------------------------------------
# Model and vectors
# ----------------------------------------------------------------------------

model:
	$(PYTHON) -m unittest -v model/test_model.py

vectors:
	$(PYTHON) model/gen_vectors.py --out tests/cases

# ----------------------------------------------------------------------------
# RTL checks
# ----------------------------------------------------------------------------

lint:
	verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps -DFUNCTIONAL scripts/lint.vlt \
	  --top-module dpll_array $(RTL) -v $(KIT_UDP) -v $(KIT_CELLS) $(addprefix -v ,$(SRAM_MODELS))

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants

fourstate:
	bash scripts/fourstate.sh $(BUILD)/fourstate/rtl

# ----------------------------------------------------------------------------
# Negative tests of the project's own checks
# ----------------------------------------------------------------------------

check-negative:
	! bash scripts/fourstate.sh $(BUILD)/fourstate/negative "" -DPLANT_UNKNOWN > /dev/null
	bash tests/mfg_negative.sh $(BUILD)/flow/results/ihp-sg13g2/dpll_array/base/3_place.odb $(BUILD)/mfg-negative
	bash tests/scan_negative.sh $(BUILD)/scan-shift/netlist.v $(BUILD)/scan-shift/scan_chains.txt $(BUILD)/scan-negative

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

-include flow/flow.mk

early:
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/flow/placed.odb

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

test: ci

ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/*

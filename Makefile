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

.PHONY: all model vectors lint bench function fourstate fourstate-eco check-negative test ci early clean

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

fourstate-eco: eco-sources
	DESIGN_JSON=eco/design.json bash scripts/fourstate.sh $(BUILD)/fourstate/eco

# ----------------------------------------------------------------------------
# Negative tests of the project's own checks
# ----------------------------------------------------------------------------

check-negative:
	! bash scripts/fourstate.sh $(BUILD)/fourstate/negative "" -DPLANT_UNKNOWN > /dev/null
	bash tests/mfg_negative.sh $(BUILD)/flow/results/ihp-sg13g2/dpll_array/base/3_place.odb $(BUILD)/mfg-negative
	bash tests/scan_negative.sh $(BUILD)/scan-shift/netlist.v $(BUILD)/scan-shift/scan_chains.txt $(BUILD)/scan-negative
	bash tests/eco_frozen_negative.sh $(BUILD)/eco-frozen-negative
	bash tests/route_violations_negative.sh $(BUILD)/route-violations-negative

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

-include flow/flow.mk

early:
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/flow/placed.odb

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

include flow/views.mk

# ----------------------------------------------------------------------------
# Clock skew
# ----------------------------------------------------------------------------

SKEW_ODB      ?= $(BUILD)/flow/results/ihp-sg13g2/dpll_array/base/6_final.odb
SKEW_SPEF_DIR ?= $(BUILD)/signoff/dpll_array/parasitics
SKEW_OUT      ?= $(BUILD)/skew

.PHONY: skew
skew:
	bash scripts/clock_skew.sh $(SKEW_ODB) $(SKEW_SPEF_DIR) $(SKEW_OUT)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

FINAL_RESULTS ?= $(BUILD)/flow/results/ihp-sg13g2/dpll_array/base
FINAL_ODB     ?= $(FINAL_RESULTS)/6_final.odb
SIGNOFF_OUT   ?= $(BUILD)/signoff/dpll_array
OWN_OUT       ?= $(BUILD)/own
RECORD        ?=
RELEASE       ?=
ECO_NUM_CORES ?= $(NUM_CORES)
SIGNOFF_SPEF   = $(SIGNOFF_OUT)/parasitics

.PHONY: signoff signoff-run own-final excerpts

# Rebuilds release 1.0's layout, runs the sign-off command, writes the views
# from its extraction and runs the project's own checks; then the same for
# release 1.1, the ECO on that layout. The ECO's layout reads only release
# 1.0's final database, so it runs beside release 1.0's sign-off, views and
# own checks, with its output in $(BUILD)/eco-layout.log, shown when it
# ends. Every part runs, and the target fails at the end if any part failed.
# RECORD=1 writes each sign-off run's figures to runs/signoff.csv.
# RELEASE=1 also runs the ECO's sign-off under the release bars (signoff run
# --release, where an open item fails), which the command does not combine
# with --record: that run starts beside the ECO's own sign-off run, in
# $(ECO_RELEASE_OUT), and compares its figures with the committed record.
# NUM_CORES sets the threads of release 1.0's layout and ECO_NUM_CORES those
# of the ECO's; both layouts repeat byte for byte at another thread count
# (runs/r22_eco_macro_guard.rst, runs/r23_eco_route_time.rst).
ECO_RELEASE_OUT = $(BUILD)/signoff/dpll_array_eco_release
signoff: final
	@status=0; rm -f $(BUILD)/eco-layout.status; \
	( $(MAKE) --no-print-directory eco-layout NUM_CORES=$(ECO_NUM_CORES) > $(BUILD)/eco-layout.log 2>&1; \
	  echo $$? > $(BUILD)/eco-layout.status ) & eco=$$!; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory views \
	  VIEWS_SPEF_slow=$(SIGNOFF_SPEF)/slow_1p08V_125C.spef \
	  VIEWS_SPEF_fast=$(SIGNOFF_SPEF)/fast_1p32V_m40C.spef \
	  VIEWS_SPEF_typ=$(SIGNOFF_SPEF)/typ_1p20V_25C.spef || status=1; \
	$(MAKE) --no-print-directory own-final || status=1; \
	wait $$eco; cat $(BUILD)/eco-layout.log; \
	if [ "$$(cat $(BUILD)/eco-layout.status 2>/dev/null)" != 0 ]; then \
	  echo "signoff: the ECO's layout failed"; status=1; fi; \
	$(MAKE) --no-print-directory eco-sources || status=1; rel=; \
	if [ -n "$(RELEASE)" ]; then \
	  ( $(SIGNOFF) run $(ECO_CONFIG) --release --out $(ECO_RELEASE_OUT) > $(BUILD)/eco-release.log 2>&1; \
	    echo $$? > $(BUILD)/eco-release.status ) & rel=$$!; fi; \
	$(SIGNOFF) run $(ECO_CONFIG) $(if $(RECORD),--record) || status=1; \
	$(MAKE) --no-print-directory views-eco || status=1; \
	$(MAKE) --no-print-directory own-eco || status=1; \
	if [ -n "$$rel" ]; then wait $$rel; cat $(BUILD)/eco-release.log; \
	  if [ "$$(cat $(BUILD)/eco-release.status 2>/dev/null)" != 0 ]; then \
	    echo "signoff: the ECO's release run failed"; status=1; fi; fi; \
	echo "signoff: $$( [ $$status -eq 0 ] && echo every part ran clean || echo some part failed, see above)"; \
	exit $$status

signoff-run:
	$(SIGNOFF) run $(CONFIG) $(if $(RECORD),--record)

# Own checks on the final layout, each run whatever the others gave
FOURSTATE_DESIGN ?= design.json
own-final:
	@mkdir -p $(OWN_OUT); failed=0; \
	run() { name=$$1; shift; echo "own: $$name"; \
	  if "$$@" > $(OWN_OUT)/$$name.log 2>&1; then echo "own: $$name passed"; \
	  else echo "own: $$name FAILED, see $(OWN_OUT)/$$name.log"; tail -n 15 $(OWN_OUT)/$$name.log; failed=1; fi; }; \
	run mfg openroad -python -exit scripts/mfg_report.py $(FINAL_ODB) $(OWN_OUT)/mfg.rpt; \
	run grid openroad -python -exit scripts/check_grid.py $(FINAL_ODB) $(OWN_OUT)/grid.rpt; \
	run grid_current $(PYTHON) scripts/grid_current.py --report $(OWN_OUT)/grid_current.rpt \
	  $(SIGNOFF_OUT)/ir/VDD.current.csv $(SIGNOFF_OUT)/ir/VSS.current.csv; \
	run skew $(MAKE) --no-print-directory skew SKEW_ODB=$(FINAL_ODB) SKEW_SPEF_DIR=$(SIGNOFF_SPEF) SKEW_OUT=$(OWN_OUT)/skew; \
	run skew_extracted bash -c "! grep -q ' estimate$$' $(OWN_OUT)/skew/summary.txt"; \
	run scan_chains $(PYTHON) scripts/check_scan.py --odb $(FINAL_ODB); \
	run scan_shift $(PYTHON) scripts/scan_shift.py --odb $(FINAL_ODB) --work $(OWN_OUT)/scan-shift; \
	run fourstate env DESIGN_JSON=$(FOURSTATE_DESIGN) bash scripts/fourstate.sh $(OWN_OUT)/fourstate; \
	exit $$failed

# Short excerpts of a finished sign-off run for runs/ (make excerpts RUN=R11)
RUN ?=
excerpts:
	@test -n "$(RUN)" || { echo "excerpts: name the run, RUN=R.."; exit 1; }
	$(PYTHON) scripts/run_excerpts.py --signoff $(SIGNOFF_OUT) --own $(OWN_OUT) --run $(RUN) \
	  --out runs/$(shell echo $(RUN) | tr A-Z a-z)_excerpts.txt

# ----------------------------------------------------------------------------
# Release 1.1: the lock-loss ECO
# ----------------------------------------------------------------------------

ECO_CONFIG := signoff/dpll_array_eco.toml
ECO_SRC    := $(BUILD)/eco/src

.PHONY: eco-sources eco-bench eco-function

# the RTL and testbench with the patches in eco/, which eco/design.json names
eco-sources:
	bash scripts/eco_sources.sh $(ECO_SRC)

eco-bench: eco-sources
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench

eco-function: eco-sources
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants

include flow/eco.mk

ECO_FINAL       = $(BUILD)/flow/results/ihp-sg13g2/dpll_array/eco
ECO_SIGNOFF_OUT = $(BUILD)/signoff/dpll_array_eco
ECO_SPEF        = $(ECO_SIGNOFF_OUT)/parasitics

.PHONY: signoff-eco-run views-eco own-eco

signoff-eco-run: eco-sources
	$(SIGNOFF) run $(ECO_CONFIG) $(if $(RECORD),--record)

views-eco:
	$(MAKE) --no-print-directory views VIEWS_FROM= VIEWS_DIR=$(BUILD)/views-eco \
	  VIEWS_ODB=$(ECO_FINAL)/6_final.odb VIEWS_GDS=$(ECO_FINAL)/6_final.gds \
	  VIEWS_SPEF_slow=$(ECO_SPEF)/slow_1p08V_125C.spef \
	  VIEWS_SPEF_fast=$(ECO_SPEF)/fast_1p32V_m40C.spef \
	  VIEWS_SPEF_typ=$(ECO_SPEF)/typ_1p20V_25C.spef

own-eco: eco-sources
	$(MAKE) --no-print-directory own-final FINAL_ODB=$(ECO_FINAL)/6_final.odb \
	  SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) OWN_OUT=$(BUILD)/own-eco FOURSTATE_DESIGN=eco/design.json

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

test: ci

ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/*

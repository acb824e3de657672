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

.PHONY: all model vectors lint bench function fourstate handshake check-negative test ci early clean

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

handshake:
	bash tests/handshake_ratio.sh $(BUILD)/handshake-ratio

# ----------------------------------------------------------------------------
# Negative tests of the project's own checks
# ----------------------------------------------------------------------------

check-negative:
	! bash scripts/fourstate.sh $(BUILD)/fourstate/negative "" -DPLANT_UNKNOWN > /dev/null
	bash tests/mfg_negative.sh $(BUILD)/flow/results/ihp-sg13g2/dpll_array/base/3_place.odb $(BUILD)/mfg-negative
	bash tests/scan_negative.sh $(BUILD)/scan-shift/netlist.v $(BUILD)/scan-shift/scan_chains.txt $(BUILD)/scan-negative
	bash tests/route_violations_negative.sh $(BUILD)/route-violations-negative
	bash tests/reset_timing_negative.sh $(BUILD)/flow/results/ihp-sg13g2/dpll_array/base/3_place.odb $(BUILD)/reset-timing-negative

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
# Core reset through the clear arcs
# ----------------------------------------------------------------------------

# Hold at the SRAM inputs and the kept registers at the edge where the core
# enters reset, at the fast and slow corners (scripts/reset_timing.tcl).
# Without RESET_SPEF_DIR the parasitics are the placement estimate.
RESET_ODB      ?= $(BUILD)/flow/results/ihp-sg13g2/dpll_array/base/6_final.odb
RESET_SPEF_DIR ?=
RESET_OUT      ?= $(BUILD)/reset-timing
RESET_SPEF_fast = fast_1p32V_m40C
RESET_SPEF_slow = slow_1p08V_125C

.PHONY: reset-timing
reset-timing:
	@mkdir -p $(RESET_OUT); failed=0; \
	for corner in fast slow; do \
	  spef=$(if $(RESET_SPEF_DIR),$(RESET_SPEF_DIR)/$$( [ $$corner = fast ] && echo $(RESET_SPEF_fast) || echo $(RESET_SPEF_slow) ).spef); \
	  ODB=$(RESET_ODB) CORNER=$$corner SDC=constraints/func.sdc SPEF=$$spef REPORT=$(RESET_OUT)/$$corner.rpt \
	    timeout 1800 openroad -no_init -exit -threads 4 scripts/reset_timing.tcl > $(RESET_OUT)/$$corner.log 2>&1 || failed=1; \
	  cat $(RESET_OUT)/$$corner.rpt 2>/dev/null || { echo "reset_timing: no report for $$corner"; failed=1; }; \
	done; exit $$failed

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

FINAL_RESULTS ?= $(BUILD)/flow/results/ihp-sg13g2/dpll_array/base
FINAL_ODB     ?= $(FINAL_RESULTS)/6_final.odb
SIGNOFF_OUT   ?= $(BUILD)/signoff/dpll_array
OWN_OUT       ?= $(BUILD)/own
RECORD        ?=
RELEASE       ?=
SIGNOFF_SPEF   = $(SIGNOFF_OUT)/parasitics

.PHONY: signoff signoff-run own-final excerpts

# Rebuilds the layout, runs the sign-off command, writes the views from its
# extraction and runs the project's own checks. Every part runs, and the
# target fails at the end if any part failed. RECORD=1 writes the sign-off
# run's figures to runs/signoff.csv. RELEASE=1 then runs the sign-off again
# under the release bars (signoff run --release, where an open item fails),
# which the command does not combine with --record; it starts once the
# recorded run has ended, so that it compares with that record, and runs
# beside the views and own checks, with its output in $(RELEASE_LOG).
RELEASE_OUT = $(BUILD)/signoff/dpll_array_release
RELEASE_LOG = $(BUILD)/signoff-release.log
signoff: final
	@status=0; rel=; rm -f $(BUILD)/signoff-release.status; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	if [ -n "$(RELEASE)" ]; then \
	  ( $(SIGNOFF) run $(CONFIG) --release --out $(RELEASE_OUT) > $(RELEASE_LOG) 2>&1; \
	    echo $$? > $(BUILD)/signoff-release.status ) & rel=$$!; fi; \
	$(MAKE) --no-print-directory views \
	  VIEWS_SPEF_slow=$(SIGNOFF_SPEF)/slow_1p08V_125C.spef \
	  VIEWS_SPEF_fast=$(SIGNOFF_SPEF)/fast_1p32V_m40C.spef \
	  VIEWS_SPEF_typ=$(SIGNOFF_SPEF)/typ_1p20V_25C.spef || status=1; \
	$(MAKE) --no-print-directory own-final || status=1; \
	if [ -n "$$rel" ]; then wait $$rel; cat $(RELEASE_LOG); \
	  if [ "$$(cat $(BUILD)/signoff-release.status 2>/dev/null)" != 0 ]; then \
	    echo "signoff: the release run failed"; status=1; fi; fi; \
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
	run reset_timing $(MAKE) --no-print-directory reset-timing RESET_ODB=$(FINAL_ODB) RESET_SPEF_DIR=$(SIGNOFF_SPEF) RESET_OUT=$(OWN_OUT)/reset-timing; \
	run reset_timing_extracted bash -c "! grep -q ' estimate endpoint ' $(OWN_OUT)/reset-timing/*.rpt"; \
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
# Continuous integration
# ----------------------------------------------------------------------------

test: ci

ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/*

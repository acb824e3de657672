# =============================================================================
# eco.mk
# Release 1.1: the lock-loss ECO on the released layout
# =============================================================================

ECO_FLOW     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
BUILD        ?= build
PYTHON       ?= python3
NUM_CORES    ?= 8
ECO_WORK_DIR  = $(BUILD)/flow
ECO_SRC      ?= $(BUILD)/eco/src
ECO_BASE      = $(ECO_WORK_DIR)/results/ihp-sg13g2/dpll_array/base
ECO_RESULTS   = $(ECO_WORK_DIR)/results/ihp-sg13g2/dpll_array/eco
ECO_STAMPS    = $(ECO_WORK_DIR)/stamps/eco
ECO_FLOW_MAKE = $(MAKE) --no-print-directory -f $(ECO_FLOW)/flow.mk BUILD=$(BUILD) NUM_CORES=$(NUM_CORES)
ECO_ORFS      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(ECO_FLOW)/config.mk) \
  WORK_HOME=$(abspath $(ECO_WORK_DIR)) \
  FLOW_VARIANT=eco \
  NUM_CORES=$(NUM_CORES) \
  BUILD=$(abspath $(BUILD)) \
  MFG_RULES=$(abspath $(BUILD)/mfg/mfg_rules.tcl)

.PHONY: eco-synth eco-layout

# -----------------------------------------------------------------------------
# Patched RTL, resynthesized
# -----------------------------------------------------------------------------

# The block's own synthesis, as a variant of its own; its stage key holds
# the patched files' content, so it reruns only when a patch changes.
eco-synth: eco-sources
	$(ECO_FLOW_MAKE) synth FLOW_VARIANT=eco \
	  RTL_FILES="$$(ls $(ECO_SRC)/rtl/*.sv | sort | tr '\n' ' ')"

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# The stage reruns when the hash of the released database, the resynthesized
# netlist or any script of the stage changes.
ECO_LAYOUT_INPUTS = $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.v $(ECO_RESULTS)/1_2_yosys.v \
                    scripts/eco_patch.py $(ECO_FLOW)/eco_apply.py $(ECO_FLOW)/eco_place.tcl \
                    $(ECO_FLOW)/detail_route.tcl $(ECO_FLOW)/trunk_ladder.tcl $(ECO_FLOW)/trunk_guard.py \
                    $(ECO_FLOW)/eco.mk

eco-layout: eco-synth
	@mkdir -p $(ECO_STAMPS)
	@key=$$(cat $(ECO_LAYOUT_INPUTS) | sha256sum | cut -c1-64); \
	if [ "$$key" = "$$(cat $(ECO_STAMPS)/layout.key 2>/dev/null)" ] && [ -s $(ECO_RESULTS)/6_final.gds ]; then \
	  echo "eco: layout is current"; \
	else \
	  rm -f $(ECO_STAMPS)/layout.key && \
	  $(MAKE) --no-print-directory -f $(ECO_FLOW)/eco.mk eco-layout-run BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) && \
	  echo $$key > $(ECO_STAMPS)/layout.key; \
	fi

# Patch, placement and global route, the route stage's sessions on the
# changed nets, then the finish and GDS of the flow
.PHONY: eco-layout-run
eco-layout-run:
	rm -f $(ECO_RESULTS)/5_* $(ECO_RESULTS)/6_*
	mkdir -p $(ECO_WORK_DIR)/floorplan/eco
	cp $(ECO_WORK_DIR)/floorplan/base/outline.mk $(ECO_WORK_DIR)/floorplan/eco/outline.mk
	$(PYTHON) scripts/eco_patch.py --old $(ECO_BASE)/6_final.v --new $(ECO_RESULTS)/1_2_yosys.v \
	  --out $(ECO_RESULTS)/eco_patch.json --summary $(ECO_RESULTS)/eco_patch.txt
	openroad -python -exit $(ECO_FLOW)/eco_apply.py $(ECO_BASE)/6_final.odb \
	  $(ECO_RESULTS)/eco_patch.json $(ECO_RESULTS)/5_0_eco_patched.odb $(ECO_RESULTS) \
	  | tee $(ECO_RESULTS)/eco_apply.txt
	ECO_IN=5_0_eco_patched.odb ECO_OUT=5_1_eco_grt.odb \
	  ECO_CELLS=$(abspath $(ECO_RESULTS))/eco_cells.txt ECO_NETS=$(abspath $(ECO_RESULTS))/eco_nets.txt \
	  $(ECO_ORFS) run RUN_SCRIPT=$(abspath $(ECO_FLOW)/eco_place.tcl) RUN_LOG_NAME_STEM=5_1_eco_place
	test -s $(ECO_RESULTS)/5_1_eco_grt.odb
	$(ECO_FLOW_MAKE) eco-route FLOW_VARIANT=eco ECO_ROUTE_IN=5_1_eco_grt.odb ECO_ROUTE_OUT=5_2_eco_route.odb
	test -s $(ECO_RESULTS)/5_2_eco_route.odb
	cp $(ECO_RESULTS)/5_2_eco_route.odb $(ECO_RESULTS)/5_route.odb
	cp $(ECO_BASE)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds
	$(PYTHON) scripts/eco_frozen.py --check $(ECO_RESULTS) signoff/dpll_array_eco.frozen.toml

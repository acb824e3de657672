# =============================================================================
# eco.mk
# Release 1.1: the lock-loss ECO on the released layout
# =============================================================================

ECO_FLOW     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
BUILD        ?= build
PYTHON       ?= python3
SIGNOFF      ?= signoff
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
                    $(ECO_FLOW)/macro_guard.py $(ECO_FLOW)/eco_nets.tcl $(ECO_FLOW)/eco_repair.tcl $(ECO_FLOW)/eco.mk \
                    $(ECO_FLOW)/eco_route_fix.tcl $(ECO_FLOW)/eco_antenna.tcl \
                    scripts/route_violations.py scripts/spef_merge.py \
                    constraints/dpll_array.sdc constraints/shift.sdc

eco-layout: eco-synth
	@mkdir -p $(ECO_STAMPS)
	@key=$$( { cat $(ECO_LAYOUT_INPUTS); $(SIGNOFF) --version; } | sha256sum | cut -c1-64); \
	if [ "$$key" = "$$(cat $(ECO_STAMPS)/layout.key 2>/dev/null)" ] && [ -s $(ECO_RESULTS)/6_final.gds ]; then \
	  echo "eco: layout is current"; \
	else \
	  rm -f $(ECO_STAMPS)/layout.key && \
	  $(MAKE) --no-print-directory -f $(ECO_FLOW)/eco.mk eco-layout-run BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) && \
	  echo $$key > $(ECO_STAMPS)/layout.key; \
	fi

# The detailed router's blockages for an ECO global route (eco_guards_begin
# in flow/eco_nets.tcl): the trunk guards and the Metal5 blockages over the
# SRAMs of the database that the global route starts from.
# $(call eco_gr_guards,database,blockage file)
define eco_gr_guards
	openroad -python -exit $(ECO_FLOW)/trunk_guard.py $(ECO_RESULTS)/$(1) $(abspath $(ECO_RESULTS))/$(2)
	openroad -python -exit $(ECO_FLOW)/macro_guard.py $(ECO_RESULTS)/$(1) $(abspath $(ECO_RESULTS))/$(2)
endef

# The route stage's sessions on an ECO global route, then up to
# ECO_FIX_PASSES rip-ups of the nets that the detailed router left in
# violation (flow/eco_route_fix.tcl), each routed again. The route fails if
# a violation is left: the router's own passes end with them in its report
# and the stage would go on. The patch's route (third argument "trunks")
# runs every session of the route stage, trunks first, since the patch adds
# leaf buffers and sinks to the clock tree; the repair rounds' routes and
# the rip-ups run the sessions after the trunks' (below).
# $(call eco_route,global route,output stage,trunks or empty)
ECO_REPORTS    = $(ECO_WORK_DIR)/reports/ihp-sg13g2/dpll_array/eco
ECO_FIX_PASSES ?= 2
define eco_route
	rm -f $(ECO_REPORTS)/$(2)_drc.rpt
	$(MAKE) --no-print-directory -f $(ECO_FLOW)/eco.mk eco-signal-route BUILD=$(BUILD) \
	  NUM_CORES=$(NUM_CORES) ECO_ROUTE_IN=$(1) ECO_ROUTE_STAGE=$(2) ECO_ROUTE_TRUNKS=$(filter trunks,$(3))
	test -s $(ECO_RESULTS)/$(2).odb
	for pass in $$(seq 1 $(ECO_FIX_PASSES)); do \
	  $(PYTHON) scripts/route_violations.py $(ECO_REPORTS)/$(2)_drc.rpt \
	    --nets $(ECO_RESULTS)/$(2)_fix$$pass.txt || exit 1; \
	  [ -s $(ECO_RESULTS)/$(2)_fix$$pass.txt ] || break; \
	  cp $(ECO_REPORTS)/$(2)_drc.rpt $(ECO_REPORTS)/$(2)_fix$${pass}_drc.rpt; \
	  ECO_IN=$(2).odb ECO_OUT=$(2)_fix$${pass}_grt.odb \
	    ECO_FIX_NETS=$(abspath $(ECO_RESULTS))/$(2)_fix$$pass.txt \
	    ECO_GR_GUARDS=$(abspath $(ECO_RESULTS))/$(2)_guards.txt \
	    $(ECO_ORFS) run RUN_SCRIPT=$(abspath $(ECO_FLOW)/eco_route_fix.tcl) \
	    RUN_LOG_NAME_STEM=$(2)_fix$$pass || exit 1; \
	  test -s $(ECO_RESULTS)/$(2)_fix$${pass}_grt.odb || exit 1; \
	  $(MAKE) --no-print-directory -f $(ECO_FLOW)/eco.mk eco-signal-route BUILD=$(BUILD) \
	    NUM_CORES=$(NUM_CORES) ECO_ROUTE_IN=$(2)_fix$${pass}_grt.odb ECO_ROUTE_STAGE=$(2) || exit 1; \
	done
	$(PYTHON) scripts/route_violations.py $(ECO_REPORTS)/$(2)_drc.rpt --check
endef

# The route stage's sessions (flow/detail_route.tcl). With ECO_ROUTE_TRUNKS
# set (the patch's route) the trunks and their repair come first, as in the
# route stage of flow/flow.mk, with its four trunk iterations of a route
# that does not place fill first. Without it (a repair round or a rip-up)
# only the sessions after the trunks' run: the other nets beside the trunks'
# guards, the antenna rounds and the finish. Neither a repair round nor a
# rip-up changes a net of the clock tree (the repair holds every clock net
# dont-touch, and flow/eco_route_fix.tcl refuses one), so the trunks and
# their ladders, routed and held FIXED by the patch's route, stay as they
# are. Their two sessions took 14 of the 70 minutes of run R18d's first
# round's route, and 11 of 50 of the second round's route in a trial on
# R18d's layout. The other nets are routed beside the trunk guards
# (flow/trunk_guard.py) and the blockages of flow/macro_guard.py, which
# keep the ECO's routes off Metal5 over the SRAMs.
ECO_ROUTE_RUN      = $(ECO_ORFS) run RUN_SCRIPT=$(abspath $(ECO_FLOW)/detail_route.tcl)
ECO_ANTENNA_RUN    = $(ECO_ORFS) run RUN_SCRIPT=$(abspath $(ECO_FLOW)/eco_antenna.tcl)
ECO_ANTENNA_ROUNDS = $(shell sed -n 's/^export MAX_REPAIR_ANTENNAS_ITER_DRT *= *//p' $(ECO_FLOW)/config.mk)
ECO_GUARDS         = ROUTE_GUARDS=$(abspath $(ECO_RESULTS))/$(ECO_ROUTE_STAGE)_guards.txt
ECO_ROUTE_TRUNKS  ?=
.PHONY: eco-signal-route
eco-signal-route:
	test -s $(ECO_RESULTS)/$(ECO_ROUTE_IN)
	test -n "$(ECO_ANTENNA_ROUNDS)"
	$(if $(ECO_ROUTE_TRUNKS),ROUTE_MODE=trunks ROUTE_IN=$(ECO_ROUTE_IN) ROUTE_OUT=$(ECO_ROUTE_STAGE).odb \
	  ROUTE_FILL_FIRST=0 ROUTE_TRUNK_ITERATIONS=4 $(ECO_ROUTE_RUN) RUN_LOG_NAME_STEM=$(ECO_ROUTE_STAGE)_trunks,\
	  cp $(ECO_RESULTS)/$(ECO_ROUTE_IN) $(ECO_RESULTS)/$(ECO_ROUTE_STAGE).odb)
	test -s $(ECO_RESULTS)/$(ECO_ROUTE_STAGE).odb
	$(if $(ECO_ROUTE_TRUNKS),ROUTE_MODE=trunk_repair ROUTE_OUT=$(ECO_ROUTE_STAGE).odb ROUTE_FIX_TRUNKS=1 \
	  ROUTE_TRUNK_ITERATIONS=4 $(ECO_ROUTE_RUN) RUN_LOG_NAME_STEM=$(ECO_ROUTE_STAGE)_trunk_repair)
	openroad -python -exit $(ECO_FLOW)/trunk_guard.py $(ECO_RESULTS)/$(ECO_ROUTE_STAGE).odb \
	  $(abspath $(ECO_RESULTS))/$(ECO_ROUTE_STAGE)_guards.txt
	openroad -python -exit $(ECO_FLOW)/macro_guard.py $(ECO_RESULTS)/$(ECO_ROUTE_STAGE).odb \
	  $(abspath $(ECO_RESULTS))/$(ECO_ROUTE_STAGE)_guards.txt
	ROUTE_MODE=route ROUTE_OUT=$(ECO_ROUTE_STAGE).odb $(ECO_GUARDS) $(ECO_ROUTE_RUN) \
	  RUN_LOG_NAME_STEM=$(ECO_ROUTE_STAGE)_route
	for round in $$(seq 1 $(ECO_ANTENNA_ROUNDS)); do \
	  ROUTE_OUT=$(ECO_ROUTE_STAGE).odb $(ECO_GUARDS) $(ECO_ANTENNA_RUN) \
	    RUN_LOG_NAME_STEM=$(ECO_ROUTE_STAGE)_antenna$$round || exit 1; \
	  [ "$$(cat $(ECO_RESULTS)/$(ECO_ROUTE_STAGE)_antennas.txt)" = 0 ] && break; \
	done; true
	ROUTE_MODE=finish ROUTE_OUT=$(ECO_ROUTE_STAGE).odb $(ECO_ROUTE_RUN) \
	  RUN_LOG_NAME_STEM=$(ECO_ROUTE_STAGE)_finish

# A repair round of the ECO's own (flow/eco_repair.tcl), timed on the
# sign-off command's extraction of the database that it starts from, with
# the route stage's sessions on the nets that it changed. Without a miss the
# round writes nothing and its input stands as its result; in mode check it
# fails on a miss.
# $(call eco_repair,input stage,output stage,sdc,mode)
ECO_REPAIR_RUN = $(ECO_ORFS) run RUN_SCRIPT=$(abspath $(ECO_FLOW)/eco_repair.tcl)
ECO_SPEF_WORK  = $(BUILD)/eco/repair
define eco_repair
	$(SIGNOFF) run signoff/dpll_array_eco.toml --only parasitics -D stage=$(1) --out $(ECO_SPEF_WORK)/$(2)
	test -s $(ECO_SPEF_WORK)/$(2)/parasitics/slow_1p08V_125C.spef
	$(call eco_gr_guards,$(1).odb,$(2)_gr_guards.txt)
	ECO_IN=$(1).odb ECO_OUT=$(2).odb ECO_SPEF_DIR=$(abspath $(ECO_SPEF_WORK)/$(2)/parasitics) \
	  ECO_GR_GUARDS=$(abspath $(ECO_RESULTS))/$(2)_gr_guards.txt \
	  ECO_SDC=$(abspath $(3)) ECO_MODE=$(4) ECO_REPAIR_HOLD_MARGIN=$(ECO_REPAIR_HOLD_MARGIN) \
	  ECO_CELLS=$(abspath $(ECO_RESULTS))/eco_cells.txt ECO_NETS=$(abspath $(ECO_RESULTS))/eco_nets.txt \
	  ECO_REPAIR_CELLS=$(abspath $(ECO_RESULTS))/eco_repair_cells.txt \
	  $(ECO_REPAIR_RUN) RUN_LOG_NAME_STEM=$(2)
	$(if $(filter check,$(4)),,if [ ! -s $(ECO_RESULTS)/$(2)_grt.odb ]; then \
	  cp $(ECO_RESULTS)/$(1).odb $(ECO_RESULTS)/$(2).odb; fi)
	$(if $(filter check,$(4)),,if [ -s $(ECO_RESULTS)/$(2)_grt.odb ]; then \
	  $(MAKE) --no-print-directory -f $(ECO_FLOW)/eco.mk eco-route-checked BUILD=$(BUILD) \
	    NUM_CORES=$(NUM_CORES) ECO_ROUTE_IN=$(2)_grt.odb ECO_ROUTE_STAGE=$(2); fi)
	$(if $(filter check,$(4)),,test -s $(ECO_RESULTS)/$(2).odb)
endef

# one checked ECO route, for the repair rounds
.PHONY: eco-route-checked
eco-route-checked:
	$(call eco_route,$(ECO_ROUTE_IN),$(ECO_ROUTE_STAGE))

# Hold is repaired to a margin under the release's own hold slack at the
# fast corner (+0.026 ns in run R15), so that no released endpoint that
# meets its check is touched.
ECO_REPAIR_HOLD_MARGIN ?= 0.01

# Patch, placement and global route, a repair round before the route, the
# route stage's sessions on the changed nets, the ECO's repair rounds, then
# the finish and GDS of the flow. The round before the route times the
# nets that the patch left on release 1.0's own extraction (sign-off's
# parasitics of the released database) and the patch's nets on their
# placement estimate (flow/eco_repair.tcl, ECO_PREROUTE), so that the
# patch is routed once with most of its repair: in R22 the first round on
# the routed patch (-4.16 ns, 69 cells) took 63 of the layout's 259
# minutes, most of it in its route and antenna rounds. Its cells join the
# repair rounds' list (eco_preroute_cells.txt, copied by eco-repair-run).
.PHONY: eco-layout-run
eco-layout-run:
	rm -f $(ECO_RESULTS)/5_* $(ECO_RESULTS)/6_* $(ECO_RESULTS)/eco_repair_cells.txt \
	  $(ECO_RESULTS)/eco_preroute_cells.txt
	mkdir -p $(ECO_WORK_DIR)/floorplan/eco
	cp $(ECO_WORK_DIR)/floorplan/base/outline.mk $(ECO_WORK_DIR)/floorplan/eco/outline.mk
	$(PYTHON) scripts/eco_patch.py --old $(ECO_BASE)/6_final.v --new $(ECO_RESULTS)/1_2_yosys.v \
	  --out $(ECO_RESULTS)/eco_patch.json --summary $(ECO_RESULTS)/eco_patch.txt
	openroad -python -exit $(ECO_FLOW)/eco_apply.py $(ECO_BASE)/6_final.odb \
	  $(ECO_RESULTS)/eco_patch.json $(ECO_RESULTS)/5_0_eco_patched.odb $(ECO_RESULTS) \
	  | tee $(ECO_RESULTS)/eco_apply.txt
	$(call eco_gr_guards,5_0_eco_patched.odb,5_1_eco_gr_guards.txt)
	ECO_IN=5_0_eco_patched.odb ECO_OUT=5_1_eco_grt.odb \
	  ECO_GR_GUARDS=$(abspath $(ECO_RESULTS))/5_1_eco_gr_guards.txt \
	  ECO_CELLS=$(abspath $(ECO_RESULTS))/eco_cells.txt ECO_NETS=$(abspath $(ECO_RESULTS))/eco_nets.txt \
	  $(ECO_ORFS) run RUN_SCRIPT=$(abspath $(ECO_FLOW)/eco_place.tcl) RUN_LOG_NAME_STEM=5_1_eco_place
	test -s $(ECO_RESULTS)/5_1_eco_grt.odb
	$(SIGNOFF) run signoff/dpll_array.toml --only parasitics --out $(ECO_SPEF_WORK)/release
	test -s $(ECO_SPEF_WORK)/release/parasitics/slow_1p08V_125C.spef
	ECO_IN=5_1_eco_grt.odb ECO_OUT=5_1_eco_pre.odb ECO_PREROUTE=1 \
	  ECO_GR_GUARDS=$(abspath $(ECO_RESULTS))/5_1_eco_gr_guards.txt \
	  ECO_SPEF_DIR=$(abspath $(ECO_SPEF_WORK)/release/parasitics) \
	  ECO_SDC=$(abspath constraints/dpll_array.sdc) ECO_MODE=timing ECO_REPAIR_HOLD_MARGIN=$(ECO_REPAIR_HOLD_MARGIN) \
	  ECO_CELLS=$(abspath $(ECO_RESULTS))/eco_cells.txt ECO_NETS=$(abspath $(ECO_RESULTS))/eco_nets.txt \
	  ECO_REPAIR_CELLS=$(abspath $(ECO_RESULTS))/eco_preroute_cells.txt \
	  $(ECO_REPAIR_RUN) RUN_LOG_NAME_STEM=5_1_eco_pre
	if [ -s $(ECO_RESULTS)/5_1_eco_pre_grt.odb ]; then \
	  cp $(ECO_RESULTS)/5_1_eco_pre_grt.odb $(ECO_RESULTS)/5_1_eco_route_in.odb; else \
	  cp $(ECO_RESULTS)/5_1_eco_grt.odb $(ECO_RESULTS)/5_1_eco_route_in.odb; fi
	$(call eco_route,5_1_eco_route_in.odb,5_2_eco_route,trunks)
	$(MAKE) --no-print-directory -f $(ECO_FLOW)/eco.mk eco-repair-run BUILD=$(BUILD) NUM_CORES=$(NUM_CORES)

# The repair rounds, finish and GDS on the routed patch (5_2_eco_route.odb),
# which a trial of the repair alone may start from
.PHONY: eco-repair-run
eco-repair-run:
	rm -f $(ECO_RESULTS)/5_3_* $(ECO_RESULTS)/5_4_* $(ECO_RESULTS)/5_5_* $(ECO_RESULTS)/5_6_* \
	  $(ECO_RESULTS)/5_7_* \
	  $(ECO_RESULTS)/5_route.* $(ECO_RESULTS)/6_* $(ECO_RESULTS)/eco_repair_cells.txt
	if [ -f $(ECO_RESULTS)/eco_preroute_cells.txt ]; then \
	  cp $(ECO_RESULTS)/eco_preroute_cells.txt $(ECO_RESULTS)/eco_repair_cells.txt; fi
	test -s $(ECO_RESULTS)/5_2_eco_route.odb
	$(call eco_repair,5_2_eco_route,5_3_eco_timing,constraints/dpll_array.sdc,timing)
	$(call eco_repair,5_3_eco_timing,5_4_eco_timing2,constraints/dpll_array.sdc,timing)
	$(call eco_repair,5_4_eco_timing2,5_5_eco_timing3,constraints/dpll_array.sdc,timing)
	$(call eco_repair,5_5_eco_timing3,5_6_eco_shift,constraints/shift.sdc,hold)
	$(call eco_repair,5_6_eco_shift,5_7_eco_check,constraints/dpll_array.sdc,check)
	cp $(ECO_RESULTS)/5_6_eco_shift.odb $(ECO_RESULTS)/5_route.odb
	cp $(ECO_BASE)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds
	$(PYTHON) scripts/eco_frozen.py --check $(ECO_RESULTS) signoff/dpll_array_eco.frozen.toml

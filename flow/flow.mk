# =============================================================================
# flow.mk
# Synthesis, floorplan and placement targets for dpll_array
# =============================================================================

FLOW_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
BUILD        ?= build
FLOW_WORK    ?= $(BUILD)/flow
FLOW_VARIANT ?= base
NUM_CORES    ?= 8
RTL_FILES    ?= $(sort $(wildcard rtl/*.sv))
FLOW_SDC     ?= constraints/dpll_array.sdc
FLOOR_CELL_AREA = $(shell sed -n 's/^export FLOOR_CELL_AREA *= *//p' $(FLOW_DIR)/config.mk)
SIGNOFF_SDCS ?= constraints/func.sdc constraints/shift.sdc
MFG_RULES    ?= $(BUILD)/mfg/mfg_rules.tcl
MFG_GENERATOR = $(wildcard $(FLOW_DIR)/mfg/mfg_rules.py)
FLOW_PDN     ?= $(firstword $(wildcard $(FLOW_DIR)/pdn.tcl) $(FLOW_HOME)/platforms/ihp-sg13g2/pdn.tcl)
SLOW_LIBS     = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(foreach m,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist,\
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
SRAM_LEFS     = $(foreach m,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist,\
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(m).lef)

FLOW_SUFFIX  = ihp-sg13g2/dpll_array/$(FLOW_VARIANT)
FLOW_RESULTS = $(FLOW_WORK)/results/$(FLOW_SUFFIX)
FLOW_REPORTS = $(FLOW_WORK)/reports/$(FLOW_SUFFIX)
FLOW_LOGS    = $(FLOW_WORK)/logs/$(FLOW_SUFFIX)
FLOW_STAMPS  = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
FLOOR_DIR    = $(FLOW_WORK)/floorplan/$(FLOW_VARIANT)
PLACED_ODB   = $(FLOW_WORK)/placed.odb

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_DIR)/config.mk) \
  WORK_HOME=$(abspath $(FLOW_WORK)) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(NUM_CORES) \
  BUILD=$(abspath $(BUILD)) \
  FLOOR_DIR=$(abspath $(FLOOR_DIR)) \
  MFG_RULES=$(abspath $(MFG_RULES)) \
  RTL_FILES="$(abspath $(RTL_FILES))"

# -----------------------------------------------------------------------------
# Stage keys
# -----------------------------------------------------------------------------

# A stage reruns when the hash of its inputs changes, never on a file date
# alone. Each key file is rewritten only when its hash differs, so its date
# marks the last change of content.
# A section runs from its title to the next; rules and blank lines are left
# out, so that adding a section changes no other section's key. The
# manufacturability rules are keyed by their generator, not by the file that
# it writes: that file exists only after the first floorplan, and keying it
# made a second make rebuild from the floorplan.
config_section = awk '/^\# [A-Z][a-z]+$$/ { on = ($$0 == "\# $(1)") } on && !/^\# -+$$/ && !/^$$/' $(FLOW_DIR)/config.mk

define stage_key
$(shell mkdir -p $(FLOW_STAMPS) && \
  key=$$( { $(2) ; } 2>&1 | sha256sum | cut -c1-64 ) && \
  if [ "$$key" != "$$(cat $(FLOW_STAMPS)/$(1).key 2>/dev/null)" ]; then \
    echo $$key > $(FLOW_STAMPS)/$(1).key; fi)
endef

SYNTH_INPUTS     = $(RTL_FILES) $(FLOW_DIR)/synth.tcl
FLOORPLAN_INPUTS = $(FLOW_DIR)/floorplan.py $(FLOW_DIR)/post_floorplan.tcl \
                   $(FLOW_DIR)/bands.tcl $(FLOW_DIR)/tapcell.tcl \
                   $(FLOW_DIR)/make_tracks.tcl $(FLOW_DIR)/fastroute.tcl \
                   $(FLOW_DIR)/pre_pdn.tcl $(FLOW_DIR)/post_pdn.tcl \
                   $(FLOW_PDN) $(FLOW_SDC) $(MFG_GENERATOR)
PLACE_INPUTS     = $(FLOW_DIR)/pre_place.tcl $(FLOW_DIR)/post_global_place.tcl \
                   $(FLOW_DIR)/scan_stitch.tcl
CTS_INPUTS       = $(FLOW_DIR)/pre_cts.tcl $(FLOW_DIR)/post_cts.tcl \
                   $(FLOW_DIR)/sram_clock.tcl $(FLOW_DIR)/clock_balance.tcl \
                   $(FLOW_DIR)/clock_split.tcl $(FLOW_DIR)/shift_hold.tcl \
                   $(FLOW_SDC) constraints/shift.sdc
GRT_INPUTS       = $(FLOW_DIR)/pre_global_route.tcl
ROUTE_INPUTS     = $(FLOW_DIR)/detail_route.tcl $(FLOW_DIR)/trunk_ladder.tcl \
                   $(FLOW_DIR)/trunk_guard.py $(FLOW_DIR)/trunk_reopen.tcl \
                   $(FLOW_DIR)/trunk_spacing.py scripts/mfg_report.py

$(call stage_key,synth,echo $(RTL_FILES); cat $(SYNTH_INPUTS); \
  $(call config_section,Design); $(call config_section,Synthesis))
$(call stage_key,floorplan,echo $(FLOW_PDN); \
  cat $(FLOORPLAN_INPUTS); $(call config_section,Floorplan); \
  $(call config_section,Routing))
$(call stage_key,place,cat $(PLACE_INPUTS); $(call config_section,Placement))
$(call stage_key,cts,cat $(CTS_INPUTS); $(call config_section,Clocks))
$(call stage_key,grt,cat $(GRT_INPUTS); $(call config_section,Wiring))
$(call stage_key,route,cat $(ROUTE_INPUTS); $(call config_section,Detailing))
$(call stage_key,eco,cat $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/clock_split.tcl $(FLOW_DIR)/detail_route.tcl $(FLOW_DIR)/trunk_ladder.tcl $(FLOW_DIR)/trunk_guard.py $(FLOW_DIR)/trunk_reopen.tcl $(FLOW_DIR)/trunk_spacing.py scripts/mfg_report.py; $(SIGNOFF) --version; $(call config_section,Closure))

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

.PHONY: synth floorplan place cts grt route eco final ci-place

synth: $(FLOW_STAMPS)/synth.done
floorplan: $(FLOW_STAMPS)/floorplan.done
place: $(FLOW_STAMPS)/place.done
cts: $(FLOW_STAMPS)/cts.done
grt: $(FLOW_STAMPS)/grt.done
route: $(FLOW_STAMPS)/route.done
eco: $(FLOW_STAMPS)/eco.done
final: $(FLOW_STAMPS)/final.done

$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.key
	@test -n "$(RTL_FILES)" || { echo "flow: no RTL files"; exit 1; }
	$(ORFS) do-yosys-canonicalize do-yosys
	touch $@

# The constraints are read again into 1_synth, so an SDC change restarts
# here rather than in synthesis.
$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/synth.done $(FLOW_STAMPS)/floorplan.key
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	$(if $(MFG_GENERATOR),python3 $(MFG_GENERATOR) --out $(dir $(MFG_RULES)))
	python3 $(FLOW_DIR)/floorplan.py \
	  --stat $(FLOW_REPORTS)/synth_stat.txt \
	  --netlist $(FLOW_RESULTS)/1_2_yosys.v \
	  --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --lef $(SRAM_LEFS) \
	  --cell-area $(FLOOR_CELL_AREA) \
	  --out $(FLOOR_DIR)
	$(ORFS) do-floorplan
	touch $@

$(FLOW_STAMPS)/global_place.done: $(FLOW_STAMPS)/floorplan.done $(FLOW_STAMPS)/place.key
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(FLOW_RESULTS)/3_3_place_gp.odb $(PLACED_ODB)
	touch $@

$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/global_place.done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# Clock tree, its repair in the functional constraints, then hold repair in
# the shift constraints (flow/shift_hold.tcl) in a session of its own.
$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/place.done $(FLOW_STAMPS)/cts.key
	rm -f $(FLOW_RESULTS)/4_2_shift_hold.odb
	$(ORFS) do-4_1_cts
	$(ORFS) run RUN_SCRIPT=$(abspath $(FLOW_DIR)/shift_hold.tcl) RUN_LOG_NAME_STEM=4_2_shift_hold
	test -s $(FLOW_RESULTS)/4_2_shift_hold.odb
	cp $(FLOW_RESULTS)/4_2_shift_hold.odb $(FLOW_RESULTS)/4_cts.odb
	touch $@

$(FLOW_STAMPS)/grt.done: $(FLOW_STAMPS)/cts.done $(FLOW_STAMPS)/grt.key
	$(ORFS) do-5_1_grt
	touch $@

# flow/detail_route.tcl in place of the stock step (see its header)
$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/grt.done $(FLOW_STAMPS)/route.key
	$(call detail_route,5_1_grt.odb,5_2_route.odb,1)
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Repair on the routed layout, timed on the sign-off command's extraction of
# the database that it starts from (doc/closure.rst): two rounds under the
# flow constraints, the second on the extraction of the first's result, hold
# in shift, a third round under the flow constraints on the extraction of
# the routes and antenna diodes that the second and the hold round drew,
# then slew and capacitance with their margins, each in a session of its
# own. The stage fails if the extraction of its result still has a
# pin over its limit. 5_route.odb is the result.
ECO_RUN        = $(ORFS) run RUN_SCRIPT=$(abspath $(FLOW_DIR)/eco.tcl)
ROUTE_RUN      = $(ORFS) run RUN_SCRIPT=$(abspath $(FLOW_DIR)/detail_route.tcl)
ANTENNA_ROUNDS = $(shell sed -n 's/^export MAX_REPAIR_ANTENNAS_ITER_DRT *= *//p' $(FLOW_DIR)/config.mk)

# $(call detail_route,input,output,fill first[,target after the trunk
# repair]): the trunks alone, their repair, the other nets, antenna rounds
# until the checker finds none, the trunk check, then the fill, each in a
# session of its own (flow/detail_route.tcl). The trunks are held fixed
# after their repair, and the passes that route the other nets read
# blockages beside them (flow/trunk_guard.py), which keep those nets at the
# trunks' double spacing, in the route stage and in every ECO round (trial
# R12c: an ECO round's route so converged from 3,727 router violations to 0
# in five iterations).
# A trunk that an antenna round's diode joins is routed again by the trunk
# passes, alone on the trunk layers, before that round routes the other
# nets. After the last antenna round the trunk check (trunk-reopen, with
# the signal nets beside trunks) runs on every detailed route, so no pass
# that routes comes after it: when it routes anything again, the antenna
# rounds and the check run once more, at most TRUNK_CHECK_PASSES times, and
# the route fails if the last check still routed.
route_guards = ROUTE_GUARDS=$(abspath $(FLOW_RESULTS))/$(basename $(1))_guards.txt
TRUNK_CHECK_PASSES = 3
TRUNK_GUARD = openroad -python -exit $(FLOW_DIR)/trunk_guard.py
define antenna_rounds
	for round in $$(seq 1 $(ANTENNA_ROUNDS)); do \
	  rm -f $(FLOW_RESULTS)/$(basename $(1))_antenna_trunks.txt; \
	  ROUTE_MODE=antenna ROUTE_OUT=$(1) $(ROUTE_RUN) \
	    RUN_LOG_NAME_STEM=$(basename $(1))_antenna$(2)$$round || exit 1; \
	  [ "$$(cat $(FLOW_RESULTS)/$(basename $(1))_antennas.txt)" = 0 ] && break; \
	  trunks=$$(cat $(FLOW_RESULTS)/$(basename $(1))_antenna_trunks.txt) || exit 1; \
	  if [ "$$trunks" != 0 ]; then \
	    ROUTE_MODE=trunks ROUTE_IN=$(1) ROUTE_OUT=$(1) ROUTE_FILL_FIRST=0 \
	      ROUTE_TRUNK_ITERATIONS=4 $(ROUTE_RUN) \
	      RUN_LOG_NAME_STEM=$(basename $(1))_antenna$(2)$${round}_trunks || exit 1; \
	    ROUTE_MODE=trunk_repair ROUTE_OUT=$(1) ROUTE_FIX_TRUNKS=1 \
	      ROUTE_TRUNK_ITERATIONS=4 $(ROUTE_RUN) \
	      RUN_LOG_NAME_STEM=$(basename $(1))_antenna$(2)$${round}_trunk_repair || exit 1; \
	    $(TRUNK_GUARD) $(FLOW_RESULTS)/$(1) $(abspath $(FLOW_RESULTS))/$(basename $(1))_guards.txt || exit 1; \
	  fi; \
	  ROUTE_MODE=route ROUTE_OUT=$(1) $(call route_guards,$(1)) $(ROUTE_RUN) \
	    RUN_LOG_NAME_STEM=$(basename $(1))_antenna$(2)$${round}_route || exit 1; \
	done
endef
define detail_route
	ROUTE_MODE=trunks ROUTE_IN=$(1) ROUTE_OUT=$(2) ROUTE_FILL_FIRST=$(3) \
	  ROUTE_TRUNK_ITERATIONS=$(if $(filter 1,$(3)),10,4) $(ROUTE_RUN) \
	  RUN_LOG_NAME_STEM=$(basename $(2))_trunks
	test -s $(FLOW_RESULTS)/$(2)
	ROUTE_MODE=trunk_repair ROUTE_OUT=$(2) ROUTE_FIX_TRUNKS=1 \
	  ROUTE_TRUNK_ITERATIONS=$(if $(filter 1,$(3)),10,4) $(ROUTE_RUN) \
	  RUN_LOG_NAME_STEM=$(basename $(2))_trunk_repair
	$(if $(4),$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(4) \
	  ECO_ROUTE_OUT=$(2) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) BUILD=$(BUILD))
	$(TRUNK_GUARD) $(FLOW_RESULTS)/$(2) \
	  $(abspath $(FLOW_RESULTS))/$(basename $(2))_guards.txt
	ROUTE_MODE=route ROUTE_OUT=$(2) $(call route_guards,$(2)) $(ROUTE_RUN) \
	  RUN_LOG_NAME_STEM=$(basename $(2))_route
	for pass in $$(seq 1 $(TRUNK_CHECK_PASSES)); do \
	  $(call antenna_rounds,$(2),$$pass.); \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory trunk-reopen \
	    ECO_ROUTE_OUT=$(2) TRUNK_REOPEN_SIGNALS=1 TRUNK_CHECK_TAG=_after$$pass \
	    FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) BUILD=$(BUILD) || exit 1; \
	  [ "$$(cat $(FLOW_RESULTS)/$(basename $(2))_trunks_reopened.txt)" = 0 ] && exit 0; \
	done; \
	echo "detail_route: the trunk check still routed after $(TRUNK_CHECK_PASSES) passes of antenna rounds"; exit 1
	ROUTE_MODE=finish ROUTE_OUT=$(2) $(ROUTE_RUN) RUN_LOG_NAME_STEM=$(basename $(2))_finish
endef
ECO_PARASITICS = $(SIGNOFF) run $(CONFIG) --only parasitics -D variant=$(FLOW_VARIANT)
ECO_WORK       = $(BUILD)/eco/$(FLOW_VARIANT)

# $(call eco_round,input stage,output stage,sdc,mode)
# A round is kept when the record that it wrote on success names the same
# ECO key, input database, constraints and mode as now, so a stopped stage
# resumes at the round that it was in; otherwise the round's results are
# removed and it runs again, and so does every round after it, whose input
# then differs.
eco_want = $(FLOW_STAMPS)/eco_$(1).want
eco_done = $(FLOW_STAMPS)/eco_$(1).round
eco_skip = cmp -s $(call eco_want,$(1)) $(call eco_done,$(1)) ||
define eco_round
	{ cat $(FLOW_STAMPS)/eco.key; md5sum < $(FLOW_RESULTS)/$(1).odb; md5sum < $(3); echo $(4); } \
	  > $(call eco_want,$(2))
	if cmp -s $(call eco_want,$(2)) $(call eco_done,$(2)); then echo "eco: $(2) kept, same key and input"; \
	else rm -f $(call eco_done,$(2)) $(FLOW_RESULTS)/$(2).odb $(FLOW_RESULTS)/$(2)_*; fi
	$(call eco_skip,$(2)) $(ECO_PARASITICS) -D stage=$(1) --out $(ECO_WORK)/$(2)
	$(call eco_skip,$(2)) test -s $(ECO_WORK)/$(2)/parasitics/slow_1p08V_125C.spef
	$(call eco_skip,$(2)) env ECO_IN=$(1).odb ECO_OUT=$(2).odb ECO_SPEF_DIR=$(abspath $(ECO_WORK)/$(2)/parasitics) \
	  ECO_SDC=$(abspath $(3)) ECO_MODE=$(4) $(ECO_RUN) RUN_LOG_NAME_STEM=$(2)
	$(if $(filter check,$(4)),,$(call eco_skip,$(2)) if [ ! -s $(FLOW_RESULTS)/$(2)_grt.odb ]; then \
	  cp $(FLOW_RESULTS)/$(1).odb $(FLOW_RESULTS)/$(2).odb; fi)
	$(if $(filter check,$(4)),,$(call eco_skip,$(2)) if [ -s $(FLOW_RESULTS)/$(2)_grt.odb ]; then \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory eco-route ECO_ROUTE_IN=$(2)_grt.odb \
	    ECO_ROUTE_OUT=$(2).odb FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) BUILD=$(BUILD); fi)
	$(if $(filter check,$(4)),,test -s $(FLOW_RESULTS)/$(2).odb)
	cp $(call eco_want,$(2)) $(call eco_done,$(2))
endef

# One ECO round's detailed route, called by eco_round.
.PHONY: eco-route
eco-route:
	$(call detail_route,$(ECO_ROUTE_IN),$(ECO_ROUTE_OUT),0,trunk-reopen)

# The trunk check on ECO_ROUTE_OUT. Trunks left with markers that only
# trunks can clear (flow/trunk_reopen.tcl), or with a shape off Metal4 and
# Metal5 or closer than the trunk rule's spacing to what only trunks can
# move (flow/trunk_spacing.py), are routed again by the trunk passes, at
# most TRUNK_REOPEN_ROUNDS times, and the check fails if any is left: the
# trunks are fixed from then on and such a shape would stay in the layout.
# With TRUNK_REOPEN_SIGNALS set, a signal net closer than the trunk rule's
# spacing to a trunk is routed again too, beside the trunks' blockages.
# ${stem}_trunks_reopened.txt gives the last round that routed, 0 when the
# first check found nothing. The spacing check runs only when the router's
# check has reopened nothing, because it measures every trunk and stops on
# one without a wire. ECO rounds run the check after their trunk repair as
# well, before the other nets are routed.
TRUNK_REOPEN_ROUNDS  = 6
TRUNK_REOPEN_SIGNALS ?=
TRUNK_CHECK_TAG      ?=
REOPEN_RUN           = $(ORFS) run RUN_SCRIPT=$(abspath $(FLOW_DIR)/trunk_reopen.tcl)
TRUNK_SPACING        = openroad -python -exit $(FLOW_DIR)/trunk_spacing.py $(FLOW_RESULTS)/$(ECO_ROUTE_OUT)
.PHONY: trunk-reopen
trunk-reopen:
	@stem=$(FLOW_RESULTS)/$(basename $(ECO_ROUTE_OUT)); log=$(basename $(ECO_ROUTE_OUT))$(TRUNK_CHECK_TAG); \
	markers=$${stem}_trunk_markers.txt; signals=$(if $(TRUNK_REOPEN_SIGNALS),$${stem}_signal_markers.txt); \
	echo 0 > $${stem}_trunks_reopened.txt; \
	check() { \
	  rm -f $$markers; if [ -n "$$signals" ]; then : > $$signals; fi; \
	  ROUTE_OUT=$(ECO_ROUTE_OUT) $(REOPEN_RUN) RUN_LOG_NAME_STEM=$${log}_trunk_check$$1 || return 1; \
	  test -f $$markers || { echo "trunk-reopen: no list $$markers"; return 1; }; \
	  [ -s $$markers ] || $(TRUNK_SPACING) $$markers $$signals || return 1; \
	}; \
	for round in $$(seq 1 $(TRUNK_REOPEN_ROUNDS)); do \
	  check $$round || exit 1; \
	  [ -s $$markers ] || [ -s "$$signals" ] || exit 0; \
	  echo $$round > $${stem}_trunks_reopened.txt; \
	  if [ -s $$markers ]; then \
	    ROUTE_MODE=trunks ROUTE_IN=$(ECO_ROUTE_OUT) ROUTE_OUT=$(ECO_ROUTE_OUT) ROUTE_FILL_FIRST=0 \
	      ROUTE_TRUNK_ITERATIONS=4 $(ROUTE_RUN) RUN_LOG_NAME_STEM=$${log}_trunks_reopen$$round || exit 1; \
	    ROUTE_MODE=trunk_repair ROUTE_OUT=$(ECO_ROUTE_OUT) ROUTE_FIX_TRUNKS=1 \
	      ROUTE_TRUNK_ITERATIONS=4 $(ROUTE_RUN) RUN_LOG_NAME_STEM=$${log}_trunk_repair_reopen$$round || exit 1; \
	  fi; \
	  if [ -s "$$signals" ]; then \
	    $(TRUNK_GUARD) $(FLOW_RESULTS)/$(ECO_ROUTE_OUT) $(abspath $(FLOW_RESULTS))/$(basename $(ECO_ROUTE_OUT))_guards.txt || exit 1; \
	    ROUTE_MODE=route ROUTE_OUT=$(ECO_ROUTE_OUT) $(call route_guards,$(ECO_ROUTE_OUT)) $(ROUTE_RUN) \
	      RUN_LOG_NAME_STEM=$${log}_signals_reopen$$round || exit 1; \
	  fi; \
	done; \
	check _last || exit 1; \
	if [ -s $$markers ] || [ -s "$$signals" ]; then \
	  echo "trunk-reopen: nets still to route again after $(TRUNK_REOPEN_ROUNDS) rounds:"; \
	  cat $$markers $$signals; exit 1; fi

$(FLOW_STAMPS)/eco.done: $(FLOW_STAMPS)/route.done $(FLOW_STAMPS)/eco.key
	$(call eco_round,5_3_fillcell,5_4_eco_func,$(FLOW_SDC),timing)
	$(call eco_round,5_4_eco_func,5_5_eco_func2,$(FLOW_SDC),timing)
	$(call eco_round,5_5_eco_func2,5_6_eco_shift,constraints/shift.sdc,hold)
	$(call eco_round,5_6_eco_shift,5_7_eco_func3,$(FLOW_SDC),timing)
	$(call eco_round,5_7_eco_func3,5_8_eco_electrical,$(FLOW_SDC),electrical)
	$(call eco_round,5_8_eco_electrical,5_9_eco_check,$(FLOW_SDC),check)
	cp $(FLOW_RESULTS)/5_8_eco_electrical.odb $(FLOW_RESULTS)/5_route.odb
	touch $@

$(FLOW_STAMPS)/final.done: $(FLOW_STAMPS)/eco.done
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

# -----------------------------------------------------------------------------
# CI through global placement
# -----------------------------------------------------------------------------

# Every check runs, and the target fails at the end if any of them failed.
ci-place: $(FLOW_STAMPS)/global_place.done
	@failed=0; \
	for sdc in $(FLOW_SDC) $(SIGNOFF_SDCS); do \
	  log=$(FLOW_WORK)/ci_$$(basename $$sdc .sdc).log; \
	  PLACED_ODB=$(PLACED_ODB) SDC_FILE=$$sdc LIB_FILES="$(SLOW_LIBS)" \
	    openroad -no_init -exit $(FLOW_DIR)/ci_checks.tcl > $$log 2>&1 \
	    && echo "ci-place: $$sdc constrained, every query matched" \
	    || { grep "^FAIL\|^Warning" $$log; failed=1; }; \
	done; \
	PLACED_ODB=$(PLACED_ODB) LIB_FILES="$(SLOW_LIBS)" \
	  openroad -no_init -threads $(NUM_CORES) -exit $(FLOW_DIR)/ci_checks.tcl \
	  > $(FLOW_WORK)/ci_layout.log 2>&1 || failed=1; \
	grep "^ci:\|^FAIL" $(FLOW_WORK)/ci_layout.log; \
	python3 scripts/check_scan.py --odb $(PLACED_ODB) || failed=1; \
	python3 scripts/check_floorplan.py --odb $(PLACED_ODB) \
	  --floorplan-odb $(FLOW_RESULTS)/2_floorplan.odb \
	  --plan $(FLOOR_DIR)/floorplan.json --config $(FLOW_DIR)/config.mk || failed=1; \
	python3 scripts/check_floorplan.py --negative --odb $(PLACED_ODB) \
	  --floorplan-odb $(FLOW_RESULTS)/2_floorplan.odb \
	  --plan $(FLOOR_DIR)/floorplan.json --config $(FLOW_DIR)/config.mk > /dev/null \
	  && echo "ci-place: spoiled floorplan fails as it must" || failed=1; \
	exit $$failed

# -----------------------------------------------------------------------------
# Placed timing at the slow corner
# -----------------------------------------------------------------------------

.PHONY: place-timing
place-timing: $(FLOW_STAMPS)/place.done
	PLACED_ODB=$(FLOW_RESULTS)/3_place.odb SDC_FILE=$(FLOW_SDC) LIB_FILES="$(SLOW_LIBS)" \
	  PATHS=200 REPORT=$(FLOW_REPORTS)/place_paths.rpt \
	  openroad -no_init -threads $(NUM_CORES) -exit $(FLOW_DIR)/place_timing.tcl \
	  | tee $(FLOW_WORK)/place_timing.log
	python3 scripts/timing_triage.py $(FLOW_REPORTS)/place_paths.rpt

# =============================================================================
# views.mk
# Hand-off views of dpll_array
# =============================================================================

VIEWS_FLOW    := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
BUILD         ?= build
PYTHON        ?= python3
MFG_RULES     ?= $(BUILD)/mfg/mfg_rules.tcl

VIEWS_RESULTS ?= $(or $(FLOW_RESULTS),$(BUILD)/flow/results/ihp-sg13g2/dpll_array/base)
VIEWS_ODB     ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_GDS     ?= $(VIEWS_RESULTS)/6_final.gds
VIEWS_FROM    ?= $(if $(FLOW_STAMPS),$(FLOW_STAMPS)/final.done)
VIEWS_DIR     ?= $(BUILD)/views
VIEWS_WORK    ?= $(VIEWS_DIR)/work

# -----------------------------------------------------------------------------
# Corners and parasitics
# -----------------------------------------------------------------------------

VIEWS_PLATFORM  = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_STDCELL   = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell
VIEWS_SRAMS     = $(foreach m,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist,\
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m))
VIEWS_LIBS_slow = $(VIEWS_STDCELL)_slow_1p08V_125C.lib $(addsuffix _slow_1p08V_125C.lib,$(VIEWS_SRAMS))
VIEWS_LIBS_fast = $(VIEWS_STDCELL)_fast_1p32V_m40C.lib $(addsuffix _fast_1p32V_m55C.lib,$(VIEWS_SRAMS))
VIEWS_LIBS_typ  = $(VIEWS_STDCELL)_typ_1p20V_25C.lib   $(addsuffix _typ_1p20V_25C.lib,$(VIEWS_SRAMS))
VIEWS_RCX_RULES = $(VIEWS_PLATFORM)/IHP_rcx_patterns.rules
VIEWS_TECH_LEF  = $(VIEWS_PLATFORM)/lef/sg13g2_tech.lef

# A SPEF given for a corner is used as it is; otherwise the corner's session
# extracts one. VIEWS_ESTIMATE=1 takes placement estimates instead, for trials
# on an unrouted database only.
VIEWS_SPEF_slow ?=
VIEWS_SPEF_fast ?=
VIEWS_SPEF_typ  ?=
VIEWS_ESTIMATE  ?= 0

VIEWS_FILES = dpll_array.gds dpll_array.lef dpll_array.v dpll_array_physical.v \
              $(foreach c,slow fast typ,dpll_array_$(c).lib dpll_array_$(c).spef) \
              dpll_array_func.sdc dpll_array_shift.sdc

# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------

# $(1) step, $(2) log name, then the session's own settings
views_session = { echo "views: $(2) session"; \
  VIEWS_STEP=$(1) VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) \
  VIEWS_WORK=$(VIEWS_WORK) MFG_RULES=$(MFG_RULES) VIEWS_ESTIMATE=$(VIEWS_ESTIMATE) \
  VIEWS_RCX_RULES=$(VIEWS_RCX_RULES) $(3) \
  openroad -no_init -no_splash -threads 4 -exit $(VIEWS_FLOW)/views.tcl \
  > $(VIEWS_WORK)/$(2).log 2>&1 || { echo "views: $(2) failed, see $(VIEWS_WORK)/$(2).log"; \
  tail -n 20 $(VIEWS_WORK)/$(2).log; exit 1; } ; }

views_corner = $(call views_session,corner,$(1),VIEWS_CORNER=$(1) \
  VIEWS_LIBS="$(VIEWS_LIBS_$(1))" VIEWS_SPEF="$(VIEWS_SPEF_$(1))" \
  VIEWS_SDC=$(VIEWS_WORK)/func_model.sdc)

views_mode = $(call views_session,mode,$(1),VIEWS_MODE=$(1) \
  VIEWS_LIBS="$(VIEWS_LIBS_slow)" VIEWS_SPEF=$(VIEWS_DIR)/dpll_array_slow.spef \
  VIEWS_SDC=constraints/$(1).sdc)

# Two sessions of four threads at a time; the pair fails if either does.
views_pair = $(1) & first=$$!; $(2) & second=$$!; \
  wait $$first; status=$$?; wait $$second; test $$status -eq 0 -a $$? -eq 0

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

.PHONY: views
views: $(VIEWS_FROM)
	@test -s $(VIEWS_ODB) || { echo "views: no database $(VIEWS_ODB)"; exit 1; }
	@test -s $(VIEWS_GDS) || { echo "views: no GDS $(VIEWS_GDS)"; exit 1; }
	rm -rf $(VIEWS_WORK) $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES))
	mkdir -p $(VIEWS_WORK)
	cp $(VIEWS_GDS) $(VIEWS_DIR)/dpll_array.gds
	grep -v '^[[:space:]]*set_driving_cell' constraints/func.sdc > $(VIEWS_WORK)/func_model.sdc
	@$(call views_pair,$(call views_session,abstract,abstract),$(call views_corner,slow))
	@$(call views_pair,$(call views_corner,fast),$(call views_corner,typ))
	@$(call views_pair,$(call views_mode,func),$(call views_mode,shift))
	@cd $(VIEWS_DIR) && for file in $(VIEWS_FILES); do \
	  test -s $$file || { echo "views: $$file was not written"; exit 1; }; done
	$(PYTHON) scripts/check_handoff_lef.py --tracks $(VIEWS_WORK)/reserved_tracks.txt \
	  --keep-spacing $(VIEWS_TECH_LEF) $(VIEWS_WORK)/dpll_array_shapes.lef
	$(PYTHON) scripts/check_handoff_lef.py --tracks $(VIEWS_WORK)/reserved_tracks.txt \
	  $(VIEWS_DIR)/dpll_array.lef
	bash tests/lef_negative.sh $(VIEWS_WORK)/dpll_array_bloated.lef $(VIEWS_DIR)/dpll_array.lef \
	  $(VIEWS_WORK)/reserved_tracks.txt $(VIEWS_WORK)/negative
	rm -f $(VIEWS_WORK)/dpll_array_shapes.lef

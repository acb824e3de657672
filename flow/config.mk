# =============================================================================
# config.mk
# ORFS design settings for dpll_array
# =============================================================================

FLOW_DIR     := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = dpll_array
export DESIGN_NICKNAME = dpll_array
export NUM_CORES      ?= 8

BUILD       ?= $(PROJECT_ROOT)/build
FLOOR_DIR   ?= $(WORK_HOME)/floorplan/$(FLOW_VARIANT)
MFG_RULES   ?= $(BUILD)/mfg/mfg_rules.tcl
RTL_FILES   ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))

export VERILOG_FILES      = $(RTL_FILES)
export VERILOG_TOP_PARAMS = ENGINES 3
export SDC_FILE           = $(PROJECT_ROOT)/constraints/dpll_array.sdc
export FLOW_HOOKS         = $(FLOW_DIR)
export FLOOR_DIR
export MFG_RULES

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS    = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

# Timing corners, with the SRAM views in each
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES      = $(SLOW_LIB_FILES)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_SCRIPT           = $(FLOW_DIR)/synth.tcl
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
export CLOCK_GATE_CELL        = sg13g2_slgcp_1
export CLOCK_GATE_MIN_WIDTH   = 16
export SCAN_ENABLE_PORT       = scan_en

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

-include $(FLOOR_DIR)/outline.mk

# Standard-cell area of the frozen RTL's synthesis (run R02, unchanged in
# R08), given to flow/floorplan.py so that later synthesis cannot move the
# outline, the bands or the macros.
export FLOOR_CELL_AREA    = 776220.3

export MAKE_TRACKS        = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL      = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export TAPCELL_TCL        = $(FLOW_DIR)/tapcell.tcl
export REMOVE_ABC_BUFFERS = 1
export MACRO_HALO         = 10
export MACRO_PLACE_HALO   = $(MACRO_HALO) $(MACRO_HALO)
export PDN_TCL           ?= $(if $(wildcard $(FLOW_DIR)/pdn.tcl),$(FLOW_DIR)/pdn.tcl,$(PLATFORM_DIR)/pdn.tcl)
export PRE_PDN_TCL        = $(FLOW_DIR)/pre_pdn.tcl
export POST_PDN_TCL       = $(FLOW_DIR)/post_pdn.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Layer and wire RC fitted to sign-off's extraction (run R09), so that
# placement, the clock tree and routing repair see sign-off's delays
export LAYER_PARASITICS_FILE         = $(FLOW_DIR)/layer_rc.tcl
export PLACE_DENSITY                 = 0.62
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 0
export PRE_GLOBAL_PLACE_TCL          = $(FLOW_DIR)/pre_place.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL          = $(FLOW_DIR)/pre_place.tcl
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0

# The optimizer after legalization ignores per-master padding (DPL-0033).
export ENABLE_DPO                    = 0

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds the tree: leaves of 8 sinks at most, and
# root buffers every 100 um.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
# After the tree is built (flow/post_cts.tcl, flow/clock_split.tcl): leaves
# whose registers lie more than CTS_LEAF_GROUP um apart are split, as the
# ECO splits leaves over the slew limit (ECO_CLOCK_GROUP), and no tree net
# is given more than the Liberty's fanout limit.
export CTS_LEAF_GROUP         = 200
export CTS_LEAF_FANOUT        = 8
# Timing repair follows the hook, once the SDC is read with the tree built.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export FLOW_SDC               = $(PROJECT_ROOT)/constraints/dpll_array.sdc
export SHIFT_SDC              = $(PROJECT_ROOT)/constraints/shift.sdc
export HOLD_SLACK_MARGIN      = 0.05

# -----------------------------------------------------------------------------
# Wiring
# -----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/pre_global_route.tcl
# No antenna repair after global routing: the antenna rounds of the
# detailed route (flow/detail_route.tcl) repair every violation, legalize
# their diodes under the padding and route with the trunk blockages. In
# R14's first start the stock repair's second iteration rerouted a root
# trunk (clknet_2_2_1_clk) with its NDR dropped for congestion and stopped
# in GRT-0183 (heap underflow in the maze route). With one iteration its
# diodes stood against two padded cells and the stage's placement check
# failed (DPL-0033), since repair_antennas ignores the padding.
export SKIP_ANTENNA_REPAIR   = 1

# -----------------------------------------------------------------------------
# Detailing
# -----------------------------------------------------------------------------

# The flow's own detailed route (flow/detail_route.tcl) places the fill,
# lifts the trunk pins to their ladders, routes, and repairs antennas
# around the fill.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# Fill without decap; placed ahead of detailed routing
export FILL_CELLS            = sg13g2_fill_1 sg13g2_fill_2

# -----------------------------------------------------------------------------
# Closure
# -----------------------------------------------------------------------------

# Repair on the routed database with extracted parasitics (flow/eco.tcl),
# first under the flow constraints, then hold under the shift constraints.
export ECO_SETUP_MARGIN = 0.03
export ECO_HOLD_MARGIN  = 0.03
# Slew and capacitance margins (percent) of the repair: the typical corner,
# which sign-off also judges, is not loaded in the flow.
export ECO_SLEW_MARGIN  = 10
export ECO_CAP_MARGIN   = 10
# Scale of the wire estimate for the nets that the repair changes
export ECO_WIRE_SCALE   = 1.3
# Clock leaves whose register pins see more than this slew at the slow
# corner are split into groups of at most ECO_CLOCK_GROUP um
# (flow/clock_split.tcl): 0.19 ns at slow is about 135 ps at typical, under
# the 150 ps that sign-off allows there.
export ECO_CLOCK_SLEW   = 0.19
export ECO_CLOCK_GROUP  = 200

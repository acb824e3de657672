# =============================================================================
# post_floorplan.tcl
# Scan flops, floorplan objects and manufacturing rules
# =============================================================================

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

# Every flop becomes its scan twin here, ahead of the power grid, because
# scan_replace crashes on this kit once the grid is built. The chains are
# stitched in a later step.
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace

# -----------------------------------------------------------------------------
# Macros, pins, spine and bands
# -----------------------------------------------------------------------------

source $::env(FLOW_HOOKS)/bands.tcl
source $::env(FLOOR_DIR)/floorplan.tcl

# -----------------------------------------------------------------------------
# Manufacturing rules
# -----------------------------------------------------------------------------

# The reserved Metal5 tracks are blocked on the block's own track grid, made
# above by make_tracks.tcl, before the power grid is planned around them.
if { [file exists $::env(MFG_RULES)] } {
  set ::flow_stage floorplan
  source $::env(MFG_RULES)
  mfg_reserve_metal5_tracks
}

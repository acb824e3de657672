# =============================================================================
# post_global_place.tcl
# Supply pins of cells added during global placement
# =============================================================================

# Scan chains, stitched by location once cells have their places
source $::env(FLOW_HOOKS)/scan_stitch.tcl

# Port buffers and the buffers that timing-driven placement keeps are made
# after the grid, so their supply pins are joined here.
global_connect

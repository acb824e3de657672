# =============================================================================
# post_global_place.tcl
# Supply pins of cells added during global placement
# =============================================================================

# Port buffers and the buffers that timing-driven placement keeps are made
# after the grid, so their supply pins are joined here.
global_connect

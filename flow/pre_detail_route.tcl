# =============================================================================
# pre_detail_route.tcl
# Fill cells ahead of detailed routing
# =============================================================================

# Fill without decap, placed before the detailed router so that it routes
# around them; the fill stage after it then finds the rows full.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

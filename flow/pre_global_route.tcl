# =============================================================================
# pre_global_route.tcl
# Placement and trunk rules ahead of global routing and its repairs
# =============================================================================

if { [file exists $::env(MFG_RULES)] } {
  set ::flow_stage route
  source $::env(MFG_RULES)
  mfg_apply_placement_padding
  # Trunk layers again: repairs in this stage legalize and reroute.
  mfg_set_trunk_routing_layers
}

# Metal3 capacity
# The first global route (run R05) kept about 120 horizontal overflows east
# of the spine after 30 iterations, with no vertical overflow, so Metal3
# holds back 40% of its tracks here in place of the floorplan's 50%. Set in
# this stage only, so that placement keeps the floorplan's figures.
set_global_routing_layer_adjustment Metal3 0.40

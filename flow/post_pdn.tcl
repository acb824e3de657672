# =============================================================================
# post_pdn.tcl
# Rail stacks and supply connections after pdngen
# =============================================================================

# The project grid builds its own rail-to-TopMetal1 stacks once pdngen has
# laid the straps.
if { [info procs pdn_add_rail_stacks] ne "" } {
  pdn_add_rail_stacks
}

global_connect

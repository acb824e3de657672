# =============================================================================
# pre_place.tcl
# Manufacturing rules ahead of each placement step
# =============================================================================

# Placement padding lives in the session, not in the database, so the rules
# are read again before every step that places or legalizes cells.
if { [file exists $::env(MFG_RULES)] } {
  set ::flow_stage place
  source $::env(MFG_RULES)
  mfg_apply_placement_padding
}

# =============================================================================
# pre_pdn.tcl
# Rules the power grid script relies on
# =============================================================================

if { [file exists $::env(MFG_RULES)] } {
  set ::flow_stage pdn
  source $::env(MFG_RULES)
}

# =============================================================================
# pre_cts.tcl
# Ahead of the clock tree: placement rules, SRAM clock pins off the clock
# =============================================================================

if { [file exists $::env(MFG_RULES)] } {
  set ::flow_stage cts
  source $::env(MFG_RULES)
  mfg_apply_placement_padding
}

source $::env(FLOW_HOOKS)/sram_clock.tcl
sram_clock_detach

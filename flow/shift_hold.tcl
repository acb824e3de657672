# =============================================================================
# shift_hold.tcl
# Hold repair under the shift-mode constraints, after the clock tree
# =============================================================================

# The flow constraints void hold between clk and pclk, which are
# asynchronous in the functional mode. In shift both come from the tester
# and the chains cross between them in phase, so their hold is repaired
# here, at every corner, under constraints/shift.sdc. Reads 4_1_cts.odb and
# writes 4_2_shift_hold.odb; the functional constraints stay those of
# 4_cts.sdc.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
source $::env(LAYER_PARASITICS_FILE)
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
set_dont_use $::env(DONT_USE_CELLS)

source $::env(MFG_RULES)
mfg_apply_placement_padding

set ::clock_tree_built 1
source $::env(SHIFT_SDC)

estimate_parasitics -placement
puts "shift hold before repair:"
report_worst_slack -min
report_check_types -violators -min_delay -max_slew -max_capacitance -max_fanout -format end

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "shift hold after repair:"
report_worst_slack -min
report_worst_slack -max

write_db $::env(RESULTS_DIR)/4_2_shift_hold.odb

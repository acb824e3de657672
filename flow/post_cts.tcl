# =============================================================================
# post_cts.tcl
# After the clock tree: SRAM branches, trunk rules, constraints, repair
# =============================================================================

# SRAM clock pins join the branches of their capture flops.
sram_clock_attach

# Registers that the tree builder hung on branch nets move to the nearest
# leaf below, and leaves whose registers lie more than CTS_LEAF_GROUP um
# apart are split into groups, each with a copy of its leaf buffer
# (flow/clock_split.tcl), before the balance measures the leaves.
source $::env(FLOW_HOOKS)/clock_split.tcl
clock_rehome_branch_registers
clock_split_leaves 0 $::env(CTS_LEAF_GROUP) 1

# The port budgets count from the mean clock arrival of the built tree, so
# the flow constraints are read again now. SDC_FILE is unset in this stage.
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# Early leaves delayed into the skew window, then each SRAM clock up to its
# capture flops
source $::env(FLOW_HOOKS)/clock_balance.tcl
clock_balance
sram_clock_align

# Clock trunks (nets above the leaves) get double spacing and Metal4 to
# Metal5; the leaves keep the default rule and layers.
mfg_assign_clock_trunk_rules

# Port budgets again, from the balanced tree
source $::env(FLOW_SDC)

estimate_parasitics -placement
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min

# Setup, then hold at every corner, with the margins of the configuration
repair_timing_helper

mfg_apply_placement_padding
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

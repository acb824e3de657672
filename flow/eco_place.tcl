# =============================================================================
# eco_place.tcl
# Legalizes the ECO cells and global-routes the changed nets
# =============================================================================

# Reads ECO_IN (the released database with the patch applied by
# flow/eco_apply.py) from the results folder and writes ECO_OUT. Only the
# cells named in ECO_CELLS move; every cell of the released layout is locked
# around detailed placement. The nets in ECO_NETS lose their wires and are
# made again for the incremental global router (flow/eco_nets.tcl).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_IN)
remove_fillers

source $::env(FLOW_HOOKS)/eco_nets.tcl
set eco_cells [dict create]
foreach name [eco_read_list $::env(ECO_CELLS)] {
  dict set eco_cells $name 1
}
set eco_nets [eco_read_list $::env(ECO_NETS)]

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

source $::env(MFG_RULES)
mfg_apply_placement_padding
set block [ord::get_db_block]
eco_legalize $eco_cells

foreach name [dict keys $eco_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: cell $name is missing after placement"
  }
}
write_db $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUT)]_placed.odb

# -----------------------------------------------------------------------------
# Incremental global route
# -----------------------------------------------------------------------------

# Trunks on Metal4 and Metal5, and the free tracks as they are
# (eco_set_capacities in flow/eco_nets.tcl).
mfg_set_trunk_routing_layers
set capacities [eco_set_capacities]
eco_guards_begin

global_route -start_incremental
set rules [eco_remake_nets $eco_nets]
# Ten congestion rounds, and what overflow they leave goes to the detailed
# router: the default fifty took over ten minutes without converging on the
# patch's long nets, and the detailed router clears a few hundred overflows.
global_route -end_incremental -congestion_iterations 10 -allow_congestion -verbose
eco_restore_rules $rules
eco_restore_capacities $capacities
eco_guards_end

write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)

# =============================================================================
# eco_antenna.tcl
# Antenna round of an ECO route, with the detailed router's blockages in its
# global route
# =============================================================================

# The antenna round of flow/detail_route.tcl (ROUTE_MODE antenna), for the
# ECO's routes: it reworks ROUTE_OUT in the results folder in place and
# writes the checker's count to its stem with _antennas.txt. The one change
# is that the blockages of ROUTE_GUARDS (flow/trunk_guard.py and
# flow/macro_guard.py) are in place from before repair_antennas, whose
# incremental global route of the nets with new diodes then sees them, to
# after the detailed route (see eco_guards_begin in flow/eco_nets.tcl). In
# run R23 the patch's first antenna round, 29 nets, took 54 minutes, most of
# it on the last dozen violations. The route stage of release 1.0 keeps its
# own script unchanged.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stem [file rootname $::env(ROUTE_OUT)]
set out $::env(RESULTS_DIR)/$::env(ROUTE_OUT)
read_db $out

set route_args [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

source $::env(FLOW_HOOKS)/trunk_ladder.tcl

# As in flow/detail_route.tcl: the fill comes out, the round starts from the
# checker's count, and the diodes are legalized again under the padding
# with every other cell locked.
remove_fillers
set violations [check_antennas]
set handle [open $::env(RESULTS_DIR)/${stem}_antennas.txt w]
puts $handle $violations
close $handle
if {$violations == 0} {
  puts "route: no antenna violation"
  exit
}
source $::env(MFG_RULES)
mfg_apply_placement_padding
set existing {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set existing [$inst getName] [$inst getPlacementStatus]
}
if {![info exists ::env(ROUTE_GUARDS)] || $::env(ROUTE_GUARDS) eq ""} {
  error "eco_antenna: ROUTE_GUARDS names no blockage file"
}
ladder_guard_begin $::env(ROUTE_GUARDS)
repair_antennas
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $existing [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $existing [$inst getName]]} {
    $inst setPlacementStatus [dict get $existing [$inst getName]]
  }
}
ladder_begin
detailed_route {*}$route_args
ladder_guard_end
ladder_end
write_db $out

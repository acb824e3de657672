# =============================================================================
# eco_route_fix.tcl
# Rip-up of the nets that the detailed router left in violation in an ECO route
# =============================================================================

# Reads ECO_IN from the results folder: a layout of the ECO after the route
# stage's sessions (flow/detail_route.tcl), whose detailed router left the
# violations that scripts/route_violations.py lists, with their nets in
# ECO_FIX_NETS. Each of those nets loses its wires and is global-routed
# again, on the free tracks as in flow/eco_place.tcl, with every other wire
# in place; ECO_OUT is the global route, which the route stage's sessions
# then take up.
#
# Why: the detailed router can leave a violation that its own passes do not
# clear. In run R18 it left two in the route of the patch and two in the
# route of the first repair round, all on Metal5 over the engine 0 history
# SRAM, on its lower edge: Metal4 is blocked over the macro, so a net that
# climbs from Metal4 below the edge to a Metal5 track over the macro crosses
# the reserved Metal5 track at the edge in Metal5's wrong direction. The
# patch's two were gone after the first repair round's route: one net was
# routed again from a new global route, the other moved in the router's
# passes, and a new net of that round then took the same way up.
# A net of the clock tree or a special net is never ripped up here: such a
# violation stops the stage.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_IN)
remove_fillers
source $::env(FLOW_HOOKS)/eco_nets.tcl

set block [ord::get_db_block]
set names [eco_read_list $::env(ECO_FIX_NETS)]
if {[llength $names] == 0} {
  error "eco_route_fix: $::env(ECO_FIX_NETS) names no net"
}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route_fix: net $name of the router's report is not in the layout"
  }
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} {
    error "eco_route_fix: net $name is a [expr {[$net isSpecial] ? {special} : {clock}}] net,\
      which this stage does not route again"
  }
  puts "eco_route_fix: $name routed again"
}

source $::env(MFG_RULES)
mfg_set_trunk_routing_layers
set capacities [eco_set_capacities]
eco_guards_begin
global_route -start_incremental
set rules [eco_remake_nets $names]
global_route -end_incremental -congestion_iterations 10 -allow_congestion -verbose
eco_restore_rules $rules
eco_restore_capacities $capacities
eco_guards_end

write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)

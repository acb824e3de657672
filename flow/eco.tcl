# =============================================================================
# eco.tcl
# Timing repair on the routed database with extracted parasitics
# =============================================================================

# Reads ECO_IN from the results folder, times it in the mode of ECO_SDC
# with the parasitics of ECO_SPEF at both corners, repairs what fails (hold
# only with ECO_HOLD_ONLY set), reroutes the touched nets and writes ECO_OUT.
# Without a miss it writes the database unchanged.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

source $::env(MFG_RULES)
mfg_apply_placement_padding
mfg_set_trunk_routing_layers

set ::clock_tree_built 1
source $::env(ECO_SDC)

# Parasitics from flow/extract.tcl, run in a session of its own
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)
}

puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

set setup_slack [sta::worst_slack_cmd max]
set hold_slack  [sta::worst_slack_cmd min]
set hold_only [expr {[info exists ::env(ECO_HOLD_ONLY)] && $::env(ECO_HOLD_ONLY)}]
if {($hold_only || $setup_slack >= $::env(ECO_SETUP_MARGIN)) && $hold_slack >= $::env(ECO_HOLD_MARGIN)} {
  puts "eco: nothing to repair"
  write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
  exit
}

# Cells and places before the repair
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
if {$hold_only} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
} else {
  repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}
detailed_placement

# Wires of every net whose pins changed or moved are drawn again.
set touched [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $::env(REPORTS_DIR)/eco_[file rootname $::env(ECO_OUT)]_drc.rpt -verbose 1 {*}$route_args
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_[file rootname $::env(ECO_OUT)]_drc.rpt -verbose 1 {*}$route_args
}
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)

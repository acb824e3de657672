# =============================================================================
# eco_place.tcl
# Legalizes the ECO cells and global-routes the changed nets
# =============================================================================

# Reads ECO_IN (the released database with the patch applied by
# flow/eco_apply.py) from the results folder and writes ECO_OUT. Only the
# cells named in ECO_CELLS move; every cell of the released layout is locked
# around detailed placement. The nets in ECO_NETS lose their wires and are
# made again for the incremental global router, as in flow/eco.tcl.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_IN)
remove_fillers

proc eco_read_list {path} {
  set handle [open $path]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  return $names
}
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
set status [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $eco_cells $name]} {
    continue
  }
  dict set status $name [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name]} {
    $inst setPlacementStatus [dict get $status $name]
  }
}
check_placement -verbose
global_connect

foreach name [dict keys $eco_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: cell $name is missing after placement"
  }
}
puts "eco: [dict size $eco_cells] cells legalized, [dict size $status] held in place"
write_db $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUT)]_placed.odb

# -----------------------------------------------------------------------------
# Incremental global route
# -----------------------------------------------------------------------------

# Trunks on Metal4 and Metal5, and the router's own capacities, as in the
# repair rounds (flow/eco.tcl). With the global route stage's adjustments
# (Metal2 0.65, Metal3 0.40) the incremental route of the patch's 1,784 nets
# still had not converged after ten minutes.
mfg_set_trunk_routing_layers

global_route -start_incremental
set rules {}
set remade 0
foreach name $eco_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set type [$net getSigType]
  set rule [$net getNonDefaultRule]
  set dont_touch [$net isDoNotTouch]
  if {$dont_touch} {
    $net setDoNotTouch 0
  }
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  foreach iterm $iterms {
    $iterm disconnect
  }
  foreach bterm $bterms {
    $bterm disconnect
  }
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  if {$rule ne "NULL"} {
    lappend rules $net $rule
  }
  foreach bterm $bterms {
    $bterm connect $net
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
  if {$dont_touch} {
    $net setDoNotTouch 1
  }
  incr remade
}
puts "eco: $remade nets made again for the global router"
# Ten congestion rounds, and what overflow they leave goes to the detailed
# router: the default fifty took over ten minutes without converging on the
# patch's long nets, and the detailed router clears a few hundred overflows.
global_route -end_incremental -congestion_iterations 10 -allow_congestion -verbose
foreach {net rule} $rules {
  $net setNonDefaultRule $rule
}

write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)

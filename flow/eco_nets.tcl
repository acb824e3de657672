# =============================================================================
# eco_nets.tcl
# Cell and net lists of the ECO, and the remaking of changed nets for the
# incremental global router
# =============================================================================

# Sourced by flow/eco_place.tcl and flow/eco_repair.tcl. The release 1.0
# repair rounds (flow/eco.tcl) carry their own copy of the remaking, since
# release 1.0's scripts stay as they were released.

proc eco_read_list {path} {
  if {![file exists $path]} {
    return {}
  }
  set handle [open $path]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  return [lsearch -all -inline -not -exact $names ""]
}

# The global router's capacities for the ECO's nets. The released database
# keeps the route stage's layer adjustments (Metal2 0.65, Metal3 0.40,
# Metal4 and Metal5 0.15; flow/fastroute.tcl, flow/pre_global_route.tcl),
# and the incremental router takes them off the tracks that the released
# wires leave free, so that those wires count twice. In R17 it found no
# room round the engine registers and sent a 63 um two-pin net over 1.2 mm
# of wire. The ECO's nets take the free tracks as they are (the placement
# trials of R18p: 475 mm of global route with 148 nets detoured by over
# 100 um, against 369 mm and 53). Returns the database's values, which
# eco_restore_capacities puts back, so that the route stage's sessions run
# as released.
proc eco_set_capacities {} {
  set saved {}
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    lappend saved $layer [$tech_layer getLayerAdjustment]
    set_global_routing_layer_adjustment $layer 0.0
  }
  return $saved
}

proc eco_restore_capacities {saved} {
  foreach {layer value} $saved {
    [[ord::get_db_tech] findLayer $layer] setLayerAdjustment $value
  }
}

# Connections of a net: instance, pin, master, place and orientation of
# each pin on it, and its ports. A net whose signature changes is drawn again.
proc eco_net_signature {net} {
  set sig {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend sig [list [$inst getName] [[$iterm getMTerm] getName] \
      [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend sig [list port [$bterm getName]]
  }
  return [lsort $sig]
}

proc eco_signatures {} {
  set sigs [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set sigs [$net getName] [list [$net getId] [eco_net_signature $net]]
  }
  return $sigs
}

# Names of the nets that are new, or whose connections differ from BEFORE
# (a dictionary from eco_signatures).
proc eco_changed_nets {before} {
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] != [$net getId]
        || [lindex [dict get $before $name] 1] ne [eco_net_signature $net]} {
      lappend changed $name
    }
  }
  return $changed
}

# Each named net loses its wires and is made again, with its pins, type,
# rule and dont-touch, between global_route -start_incremental and
# -end_incremental: the incremental router takes up only nets that it sees
# created, and a net that only lost a pin and got it back kept its old
# guides (flow/eco.tcl). Returns the nets' rules as a list of net and rule,
# to be put back after the global route: with the trunk rule the router's
# maze stage stopped on a trunk across an SRAM (GRT-0183).
proc eco_remake_nets {names} {
  set block [ord::get_db_block]
  set rules {}
  set remade 0
  foreach name $names {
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
    # ports first: the router takes a net up as its instance pins join it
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
  return $rules
}

proc eco_restore_rules {rules} {
  foreach {net rule} $rules {
    $net setNonDefaultRule $rule
  }
}

# Every cell but those in NAMES (a dictionary) is locked around detailed
# placement, so that only the ECO's cells move.
proc eco_legalize {names} {
  set block [ord::get_db_block]
  set status [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $names $name]} {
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
  puts "eco: [expr {[llength [$block getInsts]] - [dict size $status]}] cells legalized,\
    [dict size $status] held in place"
}

# The detailed router's sessions of the ECO run beside the trunk guards of
# flow/trunk_guard.py and the Metal5 blockages of flow/macro_guard.py, which
# the global router did not see: it gave nets tracks that the detailed
# router then found blocked, and the router's passes on the last few
# violations took most of the ECO's route time. In R22's second repair round
# the router spent 42 of its route's 63 minutes on 3 violations, where a
# round net crossed a Metal4 clock trunk's guard at the engine 0 history
# SRAM's corner; the same round with the blockages in its global route (R23g)
# was routed in 7 minutes. Every global route of the ECO therefore runs with
# the blockages file ECO_GR_GUARDS (written by both scripts for the database
# that it starts from) in place, and takes them out after.
proc eco_guards_begin {} {
  if {![info exists ::env(ECO_GR_GUARDS)] || $::env(ECO_GR_GUARDS) eq ""} {
    error "eco: ECO_GR_GUARDS names no blockage file for the global route"
  }
  # the route sessions' own reader of the file (flow/trunk_ladder.tcl)
  if {[info procs ladder_guard_begin] eq ""} {
    uplevel #0 [list source $::env(FLOW_HOOKS)/trunk_ladder.tcl]
  }
  ladder_guard_begin $::env(ECO_GR_GUARDS)
}

proc eco_guards_end {} {
  ladder_guard_end
}

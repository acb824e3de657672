# =============================================================================
# detail_route.tcl
# Detailed routing with trunk ladders, antenna repair and fill
# =============================================================================

# ROUTE_MODE trunks reads ROUTE_IN and writes ROUTE_OUT in the results
# folder with the clock trunks routed; trunk_repair, route, antenna and
# finish rework ROUTE_OUT in place. The route stage starts from
# global routing with ROUTE_FILL_FIRST set, the ECO stage from its
# incremental global route. The stock script cannot serve: its route check
# runs after the hook that swaps the trunk cells to their ladder masters,
# and fails on them (map::at). Each antenna round is a session of its own,
# since the global router marks every net of a swapped cell for rerouting
# and the next repair_antennas in the same session would reroute them all.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set mode $::env(ROUTE_MODE)
set stem [file rootname $::env(ROUTE_OUT)]
set out $::env(RESULTS_DIR)/$::env(ROUTE_OUT)
if {$mode eq "trunks"} {
  read_db $::env(RESULTS_DIR)/$::env(ROUTE_IN)
} elseif {$mode in {trunk_repair route antenna finish}} {
  read_db $out
} else {
  error "route: unknown ROUTE_MODE $mode"
}

set route_args [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# Trunk pins lifted to Metal4 for the router, and the ladders written into
# the nets after it (flow/trunk_ladder.tcl)
source $::env(FLOW_HOOKS)/trunk_ladder.tcl

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

if {$mode eq "trunks"} {
  # Fill without decap, placed before the detailed router so that it routes
  # around them.
  if {[info exists ::env(ROUTE_FILL_FIRST)] && $::env(ROUTE_FILL_FIRST)} {
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
  }
  source $::env(MFG_RULES)
  ladder_route_trunks $route_args $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  write_db $out
  exit
}

if {$mode eq "trunk_repair"} {
  source $::env(MFG_RULES)
  ladder_route_trunks $route_args $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 1
  # The trunks are held fixed for the passes that route the other nets. The
  # 24 violations of R10d's first ECO round beside fixed trunks lay on nets
  # whose guides the round had left stale (doc/closure.rst).
  if {[info exists ::env(ROUTE_FIX_TRUNKS)] && $::env(ROUTE_FIX_TRUNKS)} {
    ladder_fix_trunks
  }
  write_db $out
  exit
}

# The other nets, with the trunks and their ladders in place
# ROUTE_GUARDS names the blockages of flow/trunk_guard.py, which hold the
# other nets at the trunks' double spacing while they are routed.
proc route_guarded {route_args} {
  set guarded [expr {[info exists ::env(ROUTE_GUARDS)] && $::env(ROUTE_GUARDS) ne ""}]
  if {$guarded} {
    ladder_guard_begin $::env(ROUTE_GUARDS)
  }
  detailed_route {*}$route_args
  if {$guarded} {
    ladder_guard_end
  }
}

if {$mode eq "route"} {
  route_guarded $route_args
  write_db $out
  exit
}

# -----------------------------------------------------------------------------
# Antenna round
# -----------------------------------------------------------------------------

# An antenna round is three steps, each a session of its own: the repair
# (ROUTE_MODE antenna), the trunk passes when it opened a trunk, and the
# route of the other nets, the diodes' wires among them (ROUTE_MODE route).

# The fill leaves no site for a diode, so the repair would fail in
# legalization (DPL-0036): the fill comes out around it. repair_antennas
# reports success whether or not it found a violation, so the round starts
# from the checker's count, which it leaves for the flow to read.
if {$mode eq "antenna"} {
  remove_fillers
  set violations [check_antennas]
  set handle [open $::env(RESULTS_DIR)/${stem}_antennas.txt w]
  puts $handle $violations
  close $handle
  if {$violations == 0} {
    puts "route: no antenna violation"
    exit
  }
  # repair_antennas places its diodes without regard to the placement
  # padding: eight diodes abutted padded cells in R12's route stage, and six
  # with the padding set (trial on R12b's route). The diodes are therefore
  # legalized again with the padding, every other cell locked, so that only
  # they move; their short nets are routed by the pass that follows.
  source $::env(MFG_RULES)
  mfg_apply_placement_padding
  set existing {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set existing [$inst getName] [$inst getPlacementStatus]
  }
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
  # A trunk that a diode joined has a pin without a ladder. It loses its
  # wire here, and the trunk passes route it again alone on the trunk
  # layers before the other nets are routed: a trunk routed in the same
  # session as the other nets takes their layers (R28, 68 shapes on Metal2
  # and Metal3 of one trunk). The count is left in
  # ${stem}_antenna_trunks.txt for the flow to read.
  set opened 0
  foreach net [ladder_trunk_nets] {
    if {[$net getWire] eq "NULL"} {
      incr opened
      continue
    }
    set via_points [ladder_via_points $net]
    foreach iterm [$net getITerms] {
      if {[dict size [dict get $via_points via3]] == 0 || ![ladder_has_stack $iterm $via_points]} {
        if {[llength [$net getGuides]] == 0} {
          error "route: trunk [$net getName] joined by a diode has no guides"
        }
        odb::dbWire_destroy [$net getWire]
        incr opened
        break
      }
    }
  }
  set handle [open $::env(RESULTS_DIR)/${stem}_antenna_trunks.txt w]
  puts $handle $opened
  close $handle
  utl::info FLW 971 "$opened trunks left to the trunk passes after the antenna repair."
  write_db $out
  exit
}

# -----------------------------------------------------------------------------
# Finish
# -----------------------------------------------------------------------------

remove_fillers
filler_placement $::env(FILL_CELLS)
global_connect
# A placement miss is listed, not fatal: the cells are routed by now, and
# the manufacturability report counts padding misses on the final layout.
if {[catch {check_placement -verbose} message]} {
  puts "route: placement check failed after routing: $message"
}
check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log

# Every net with two or more pins must be routed.
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "route: [llength $unrouted] nets left without wires: [lrange $unrouted 0 9]"
}
write_db $out

# =============================================================================
# eco.tcl
# Electrical and timing repair on the routed database, timed on the
# sign-off extraction
# =============================================================================

# Reads ECO_IN from the results folder, times it in the mode of ECO_SDC with
# the sign-off command's parasitics in ECO_SPEF_DIR (one SPEF a corner, with
# the corner's capacitance scale and the kit's via resistance), repairs
# slew, capacitance and fanout, then setup and hold, and global-routes every
# net whose connections changed into ECO_OUT's stem with _grt. ECO_MODE hold
# repairs hold only, electrical repairs slew and capacitance only, and check
# fails on any pin over its limit. Without a miss it writes nothing.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_IN)
# The fill goes before any parasitics are set: taking it out later leaves
# its supply nets changed under the estimate (EST-0104).
remove_fillers
source $::env(LAYER_PARASITICS_FILE)
# Nets that the repair changes are timed from their placement until they are
# routed. Routed wire runs longer than the Steiner estimate, and sign-off's
# slow corner takes 1.12 times the capacitance, so the estimate is scaled by
# ECO_WIRE_SCALE to keep the repair from stopping short.
# The estimator holds SI units a metre; set_wire_rc takes the user's units
# a micrometre.
set eco_um [sta::distance_ui_sta 1.0]
set eco_wire_r [sta::resistance_sta_ui [expr {[est::wire_signal_resistance [sta::cmd_scene]] * $eco_um}]]
set eco_wire_c [sta::capacitance_sta_ui [expr {[est::wire_signal_capacitance [sta::cmd_scene]] * $eco_um}]]
set_wire_rc -signal -resistance [expr {$eco_wire_r * $::env(ECO_WIRE_SCALE)}] \
  -capacitance [expr {$eco_wire_c * $::env(ECO_WIRE_SCALE)}]
puts "eco: signal wire estimate [format %.4g $eco_wire_r] and [format %.4g $eco_wire_c] a um,\
  scaled by $::env(ECO_WIRE_SCALE)"
set_dont_use $::env(DONT_USE_CELLS)

source $::env(MFG_RULES)
mfg_apply_placement_padding
mfg_set_trunk_routing_layers

set ::clock_tree_built 1
source $::env(ECO_SDC)

# Nets that the repair changes are estimated from their placement; every
# other net keeps the sign-off extraction read over it.
array set eco_spef_name {
  slow slow_1p08V_125C
  fast fast_1p32V_m40C
}
proc eco_read_parasitics {} {
  global eco_spef_name
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    set spef $::env(ECO_SPEF_DIR)/$eco_spef_name($corner).spef
    if {![file exists $spef]} {
      error "eco: no sign-off parasitics for corner $corner ($spef)"
    }
    read_spef -corner $corner $spef
  }
}
eco_read_parasitics

proc eco_report {title} {
  puts "eco: $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
eco_report "before repair"

set mode $::env(ECO_MODE)
if {$mode ni {timing hold electrical check}} {
  error "eco: unknown ECO_MODE $mode"
}
set hold_only [expr {$mode eq "hold"}]
set setup_slack [sta::worst_slack_cmd max]
set hold_slack  [sta::worst_slack_cmd min]
# Fanout is left out: the flow counts antenna diodes as loads, sign-off
# does not, and no net is over the limit without its diodes.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]

# The final layout, after antenna repair and fill, on its own extraction
if {$mode eq "check"} {
  if {$electrical > 0} {
    report_check_types -max_slew -max_capacitance -verbose
    error "eco: $electrical pins over their slew or capacitance limit on the final extraction"
  }
  puts "eco: no pin over its slew or capacitance limit on the final extraction"
  exit
}

# SRAM outputs with their Liberty limit (read from the slow view)
proc eco_macro_outputs {} {
  set outputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {![info exists ::eco_macro_limit($name)]} {
      set ::eco_macro_limit($name) ""
      foreach lib $::env(LIB_FILES) {
        if {[string match "*$name*" [file tail $lib]]} {
          set handle [open $lib]
          set text [read $handle]
          close $handle
          if {[regexp {direction\s*:\s*output\s*;[^\}]*?max_capacitance\s*:\s*([0-9.eE+-]+)} $text -> limit]} {
            set ::eco_macro_limit($name) [sta::capacitance_ui_sta $limit]
          }
        }
      }
      if {$::eco_macro_limit($name) eq ""} {
        error "eco: no output capacitance limit for $name in LIB_FILES"
      }
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      if {[get_nets -quiet -of_objects $pin] ne ""} {
        lappend outputs [list $pin $::eco_macro_limit($name)]
      }
    }
  }
  return $outputs
}

# The SRAMs drive their read data over long wires right up to their 64 fF
# limit, which repair_design leaves alone; those within ECO_CAP_MARGIN of it
# get a buffer at the pin.
proc eco_macro_near_limit {} {
  set near {}
  set scale [expr {1.0 - $::env(ECO_CAP_MARGIN) / 100.0}]
  foreach entry [eco_macro_outputs] {
    lassign $entry pin limit
    set net [get_nets -of_objects $pin]
    if {[$net capacitance [sta::cmd_scene] max] > $limit * $scale} {
      lappend near [get_full_name $pin]
    }
  }
  return $near
}
set macro_near [eco_macro_near_limit]
puts "eco: [llength $macro_near] SRAM outputs within $::env(ECO_CAP_MARGIN)% of their capacitance limit"

# Without a miss the round writes nothing, and its input stands as its result.
if {$mode eq "electrical" && $electrical == 0 && [llength $macro_near] == 0} {
  puts "eco: nothing to repair"
  exit
}
if {$mode ne "electrical" && ($hold_only || ($setup_slack >= $::env(ECO_SETUP_MARGIN) && $electrical == 0 \
      && [llength $macro_near] == 0)) && $hold_slack >= $::env(ECO_HOLD_MARGIN)} {
  puts "eco: nothing to repair"
  exit
}

# Connections of every net before the repair: instance, pin, master, place
# and orientation of each pin on it, and its ports. A net whose signature
# changes (a buffer added or removed, a cell resized, moved or swapped, a
# pin swapped) is drawn again.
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

set before [eco_signatures]

# Clock-tree cells on the trunks, with their places and masters
set trunk_cells [dict create]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    dict set trunk_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
}

source $::env(FLOW_HOOKS)/clock_split.tcl

# A net over the kit's fanout limit of 8 only through its antenna diodes is
# held from repair_design, which would otherwise split the diodes off onto
# a net of their own, with no driver.
proc eco_hold_diode_fanout {} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set loads 0
    set diodes 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        if {[string match "sg13g2_antenna*" [[[$iterm getInst] getMaster] getName]]} {
          incr diodes
        }
      }
    }
    if {$diodes > 0 && $loads > 8 && $loads - $diodes <= 8} {
      set_dont_touch [get_nets [$net getName]]
      lappend held [$net getName]
    }
  }
  puts "eco: [llength $held] nets over the fanout limit only through their diodes are held"
  return $held
}

# Pins that STA reports over a limit, read from its report.
proc eco_violators {check} {
  sta::redirect_string_begin
  report_check_types $check -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}

proc eco_pin_xy {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# repair_design sizes its buffering on the nets' Steiner estimate, which
# lies under the routed wire; what it leaves over a limit on the extracted
# nets gets a buffer here: beside the driver where the driver is over
# (capacitance, or its own slew), beside the load where only the load's slew
# is over (a long wire into an SRAM pin).
proc eco_fix_electrical {} {
  set added 0
  set done {}
  set cap_pins [concat [eco_violators -max_capacitance] [eco_macro_near_limit]]
  set slew_pins [eco_violators -max_slew]
  foreach name [concat $cap_pins $slew_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    # clock nets belong to the tree and clock_split.tcl
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      continue
    }
    set driver ""
    foreach p [get_pins -quiet -of_objects $net] {
      if {[get_property $p direction] eq "output"} {
        set driver $p
      }
    }
    if {$driver eq ""} {
      continue
    }
    if {[lsearch -exact $done [get_full_name $driver]] >= 0} {
      continue
    }
    set at_driver [expr {[get_property $pin direction] eq "output" \
      || [lsearch -exact $slew_pins [get_full_name $driver]] >= 0}]
    if {$at_driver} {
      lappend done [get_full_name $driver]
      insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [eco_pin_xy $driver] \
        -buffer_name eco_drive
      puts "eco: buffer beside driver [get_full_name $driver] for [get_full_name $pin]"
    } else {
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location [eco_pin_xy $pin] \
        -buffer_name eco_load
      puts "eco: buffer beside load [get_full_name $pin]"
    }
    incr added
  }
  return $added
}

# Every data input but the clocks meets a buffer first. The scan inputs
# are joined to their chains after placement, where the stitching connects
# some straight to a flop; each such port gets a buffer beside its pin.
proc eco_buffer_inputs {} {
  set added 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    # an unread input (listed in the sign-off configuration) has no load
    if {[llength $loads] == 0} {
      continue
    }
    set buffered 1
    foreach iterm $loads {
      set master [[[$iterm getInst] getMaster] getName]
      # a buffer, a hold delay cell or an antenna diode
      if {![string match "sg13g2_buf_*" $master] && ![string match "sg13g2_dlygate*" $master]
          && ![string match "sg13g2_antenna*" $master]} {
        set buffered 0
      }
    }
    if {$buffered} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / 1000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / 1000.0}]
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max($x, [$core xMin] / 1000.0 + 2.0), [$core xMax] / 1000.0 - 2.0)}]
    set y [expr {min(max($y, [$core yMin] / 1000.0 + 2.0), [$core yMax] / 1000.0 - 2.0)}]
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] -location [list $x $y] \
      -buffer_name "input_[string map {[ _ ] _} [$bterm getName]]"
    puts "eco: buffer at input [$bterm getName]"
    incr added
  }
  return $added
}

# The repair runs without incremental global routing: its nets are timed
# from their placement, and the global router is started only once the
# repair is legal.
if {$hold_only} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
} elseif {$mode eq "electrical"} {
  set held [eco_hold_diode_fanout]
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
  foreach name $held {
    unset_dont_touch [get_nets $name]
  }
  eco_fix_electrical
} else {
  # The split is made in the database, outside the repair's bookkeeping:
  # the parasitics are set again, and the split nets, whose extraction no
  # longer matches them, are estimated from their placement.
  set split [clock_split_leaves $::env(ECO_CLOCK_SLEW) $::env(ECO_CLOCK_GROUP)]
  if {[llength $split] > 0} {
    # a net that now drives only tree cells is a trunk and takes its rule
    mfg_assign_clock_trunk_rules
    eco_read_parasitics
    foreach name $split {
      est::estimate_parasitic_net [get_nets $name]
    }
    eco_report "after the clock split"
  }
  eco_buffer_inputs
  set held [eco_hold_diode_fanout]
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
  foreach name $held {
    unset_dont_touch [get_nets $name]
  }
  eco_fix_electrical
  repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}
# Trunk cells that the repair left alone are locked while the new cells are
# legalized. In R26's first round the legalizer moved two clock-balance
# cells by under 4 um, and the four trunks on their pins, routed again
# beside the routed nets, shorted other trunks.
set locked {}
dict for {name place} $trunk_cells {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"
      && [list [$inst getLocation] [[$inst getMaster] getName]] eq $place} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $locked] trunk cells held in place"
eco_report "after repair (changed nets estimated from placement)"
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3

# Every changed net loses its wires and is made again for the global router.
global_route -start_incremental
set touched 0
set created {}
set rules {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  # a net is new where its name or its database object is (buffering at a
  # port gives the port's name to a new net)
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] != [$net getId]} {
    lappend created $net
    continue
  }
  if {[lindex [dict get $before $name] 1] eq [eco_net_signature $net]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend created $net
}
# The incremental router takes up only nets that it sees created: a net that
# only lost a pin and got it back kept its old guides, and 192 of 563 changed
# nets had a pin over 1 um outside them (a leaf copy 470 um away, across an
# SRAM), where the detailed router then left shorts on the macro's Metal4
# supply pins. So each changed or new net is made again, with its pins, rule,
# type and dont-touch.
foreach net $created {
  set name [$net getName]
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
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType $type
  # The rule goes back on after the global route: with the trunk rule the
  # router's maze stage stopped on a trunk across an SRAM (GRT-0183, heap
  # underflow), and the detailed router reads the rule from the net.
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
  incr touched
}
puts "eco: $touched nets rerouted"
global_route -end_incremental
foreach {net rule} $rules {
  $net setNonDefaultRule $rule
}

# Detailed routing, antenna repair and fill follow in a session of their own
# (flow/detail_route.tcl).
write_db $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUT)]_grt.odb

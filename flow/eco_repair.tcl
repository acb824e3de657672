# =============================================================================
# eco_repair.tcl
# Repair round of the release 1.1 ECO, on the sign-off extraction
# =============================================================================

# Reads ECO_IN from the results folder and times it in the mode of ECO_SDC
# with the sign-off command's parasitics in ECO_SPEF_DIR (one SPEF a corner).
# Only the ECO's own logic is repaired:
#  - the ECO nets are the nets in ECO_NETS (every net that flow/eco_apply.py
#    changed) and every net with a pin on a cell of ECO_CELLS or of an
#    earlier repair round (ECO_REPAIR_CELLS);
#  - every other net, the clock tree's included, is dont-touch, so no leaf
#    is split and no released net gains a buffer;
#  - every released cell without an input on an ECO net is dont-touch, so
#    a released driver of an ECO net is buffered, never resized; a released
#    load of an ECO net must stay free, since the resizer cannot buffer a
#    net in front of a dont-touch load (RSZ-3006 on a probe of run R16),
#    and is put back to its released size after the repair;
#  - pin swapping, cloning and buffer removal are off: they reconnect
#    released nets or take out released buffers.
# Every released cell is locked around detailed placement. The setup margin
# is ECO_SETUP_MARGIN; hold is repaired to ECO_REPAIR_HOLD_MARGIN, under the
# release's own hold slack (+0.026 ns), so endpoints that meet their checks
# are left alone.
# ECO_MODE timing repairs slew, capacitance, setup and hold; hold repairs
# hold only; check fails on a pin over its slew or capacitance limit, shows
# the slack, and writes nothing. The changed nets are global-routed into ECO_OUT's stem
# with _grt and listed in its stem with _nets.txt, and the round's new
# cells are added to ECO_REPAIR_CELLS.
# Without a miss the round writes nothing. With ECO_PREROUTE set the round
# runs on the placed and globally routed patch before its detailed route,
# with release 1.0's extraction in ECO_SPEF_DIR (see below).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_IN)
remove_fillers
source $::env(LAYER_PARASITICS_FILE)
source $::env(FLOW_HOOKS)/eco_nets.tcl

# Nets that the repair changes are timed from their placement until they are
# routed, with the release 1.0 rounds' scale on the estimate (flow/eco.tcl).
set eco_um [sta::distance_ui_sta 1.0]
set eco_wire_r [sta::resistance_sta_ui [expr {[est::wire_signal_resistance [sta::cmd_scene]] * $eco_um}]]
set eco_wire_c [sta::capacitance_sta_ui [expr {[est::wire_signal_capacitance [sta::cmd_scene]] * $eco_um}]]
set_wire_rc -signal -resistance [expr {$eco_wire_r * $::env(ECO_WIRE_SCALE)}] \
  -capacitance [expr {$eco_wire_c * $::env(ECO_WIRE_SCALE)}]
set_dont_use $::env(DONT_USE_CELLS)

source $::env(MFG_RULES)
mfg_apply_placement_padding
mfg_set_trunk_routing_layers

set ::clock_tree_built 1
source $::env(ECO_SDC)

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
      error "eco_repair: no sign-off parasitics for corner $corner ($spef)"
    }
    read_spef -corner $corner $spef
  }
}

# The ECO cells and nets (see the header)
set block [ord::get_db_block]
set eco_cells [dict create]
foreach name [concat [eco_read_list $::env(ECO_CELLS)] [eco_read_list $::env(ECO_REPAIR_CELLS)]] {
  dict set eco_cells $name 1
}
set eco_nets [dict create]
foreach name [eco_read_list $::env(ECO_NETS)] {
  dict set eco_nets $name 1
}
foreach name [dict keys $eco_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_repair: ECO cell $name is missing"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set eco_nets [$net getName] 1
    }
  }
}

# Wire capacitance of the ECO's signal nets, summed over those that have
# both an estimate and an extraction
proc eco_wire_capacitance {names} {
  set total 0.0
  foreach name $names {
    set net [get_nets -quiet $name]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      continue
    }
    set total [expr {$total + [$net wire_capacitance [sta::cmd_scene] max]}]
  }
  return $total
}

# Pins of each signal net
proc eco_pin_sets {} {
  set sets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins "port/[$bterm getName]"
    }
    dict set sets [$net getName] [lsort $pins]
  }
  return $sets
}

# The resizer drops the extracted parasitics of the nets at a cell that it
# resizes and estimates them from placement, but a swap of the master in the
# database, which puts a released cell back to its size, leaves the nets at
# that cell with no wire at all. In R18d's first round and in the second
# round of a trial on its layout, the released flop engine[0].ref_clear[6]
# drove 0.173 pF on the extraction and 0.016 pF, its pins alone, after its
# load _59675_ came back to its size: the round saw its path met, and the
# next extraction found it 0.42 ns short. Estimating every net instead
# showed released paths that the extraction meets 1.49 ns short (a trial on
# the same layout). So every net whose pins are still those that the
# extraction saw takes its extracted wire again, and every other net (new,
# cut or joined by the repair) its placement estimate on the scale above:
# scripts/spef_merge.py writes both into one SPEF for each corner, since a
# read_spef drops the parasitics of every net that its file lacks.
proc eco_reannotate {before stem} {
  global eco_spef_name
  set now [eco_pin_sets]
  set same {}
  dict for {name pins} $now {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      lappend same $name
    }
  }
  set listing $::env(RESULTS_DIR)/${stem}_extracted_nets.txt
  set handle [open $listing w]
  puts $handle [join $same "\n"]
  close $handle
  set estimate $::env(RESULTS_DIR)/${stem}_estimate
  estimate_parasitics -placement -spef_file $estimate.spef
  set script [file dirname $::env(FLOW_HOOKS)]/scripts/spef_merge.py
  foreach corner $::env(CORNERS) {
    if {![file exists ${estimate}_$corner.spef]} {
      error "eco_repair: no estimate written for corner $corner (${estimate}_$corner.spef)"
    }
    set merged $::env(RESULTS_DIR)/${stem}_merged_$corner.spef
    puts [exec python3 $script $::env(ECO_SPEF_DIR)/$eco_spef_name($corner).spef \
      ${estimate}_$corner.spef $listing $merged]
    read_spef -corner $corner $merged
    file delete ${estimate}_$corner.spef $merged
  }
  puts "eco_repair: [llength $same] of [dict size $now] nets on their extracted wire, the others estimated"
}

proc eco_report {title} {
  puts "eco_repair: $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}
# The incremental global router sends ECO nets round the released wiring
# (in run R16, 124 of 1,141 nets by over 100 um), so their extracted wire
# runs longer than any estimate from their placement, and a repair sized on
# the release 1.0 rounds' scale stops short (trial R17, its first repair on
# R16's layout: -0.89 ns estimated, -4.25 ns at sign-off). The scale of the
# estimate is the ratio of the ECO nets' extracted wire capacitance to their
# estimate, between ECO_WIRE_SCALE and eco_max_scale.
set eco_max_scale 3.0
set eco_stem [file rootname $::env(ECO_OUT)]
set preroute [expr {[info exists ::env(ECO_PREROUTE)] && $::env(ECO_PREROUTE)}]
if {$preroute} {
  # Before the patch is routed, ECO_SPEF_DIR holds release 1.0's
  # extraction of its final database: every net that the patch left as it
  # was takes its extracted wire, and each net of the patch its placement
  # estimate on the scale ECO_WIRE_SCALE (the scale that the extraction
  # gave in every round of run R22).
  set extracted_pins [dict create]
  dict for {name pins} [eco_pin_sets] {
    if {![dict exists $eco_nets $name]} {
      dict set extracted_pins $name $pins
    }
  }
  puts "eco_repair: before the patch's route, [dict size $extracted_pins] nets on release 1.0's extraction,\
    the others estimated on the scale $::env(ECO_WIRE_SCALE)"
  eco_reannotate $extracted_pins $eco_stem
} else {
  estimate_parasitics -placement
  set eco_estimated [eco_wire_capacitance [dict keys $eco_nets]]
  eco_read_parasitics
  set eco_extracted [eco_wire_capacitance [dict keys $eco_nets]]
  if {$eco_estimated <= 0.0} {
    error "eco_repair: the ECO nets have no estimated wire"
  }
  set eco_scale [expr {min(max($eco_extracted / $eco_estimated * $::env(ECO_WIRE_SCALE), \
    $::env(ECO_WIRE_SCALE)), $eco_max_scale)}]
  puts "eco_repair: ECO nets' wire [format %.4g [sta::capacitance_sta_ui $eco_extracted]] extracted against\
    [format %.4g [sta::capacitance_sta_ui $eco_estimated]] estimated; estimate scaled by [format %.2f $eco_scale]"
  set_wire_rc -signal -resistance [expr {$eco_wire_r * $eco_scale}] -capacitance [expr {$eco_wire_c * $eco_scale}]
  eco_read_parasitics
  set extracted_pins [eco_pin_sets]
}

eco_report "before repair"

set mode $::env(ECO_MODE)
if {$mode ni {timing hold check}} {
  error "eco_repair: unknown ECO_MODE $mode"
}
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco_repair: setup [format %.3f $setup_slack] ns, hold [format %.3f $hold_slack] ns,\
  $electrical pins over a slew or capacitance limit"

# The final layout, after antenna repair and fill, on its own extraction:
# a pin over its limit fails the stage; slack is shown here and judged by
# sign-off, whose constraints and corners this session does not repeat.
if {$mode eq "check"} {
  if {$setup_slack < 0} {
    report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
  }
  if {$hold_slack < 0} {
    report_checks -path_delay min -group_path_count 3 -digits 3
  }
  if {$electrical > 0} {
    report_check_types -max_slew -max_capacitance -verbose
    error "eco_repair: $electrical pins over their slew or capacitance limit on the final extraction"
  }
  puts "eco_repair: no pin over its slew or capacitance limit on the final extraction"
  exit
}
if {($mode eq "hold" || ($setup_slack >= $::env(ECO_SETUP_MARGIN) && $electrical == 0))
    && $hold_slack >= 0} {
  puts "eco_repair: nothing to repair"
  exit
}

# -----------------------------------------------------------------------------
# What the repair may change
# -----------------------------------------------------------------------------

set held_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getSigType] eq "CLOCK" || ![dict exists $eco_nets [$net getName]]} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
set released [dict create]
set held_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $eco_cells $name]} {
    continue
  }
  dict set released $name [[$inst getMaster] getName]
  set free 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![$net isDoNotTouch] && [$iterm isInputSignal]} {
      set free 1
      break
    }
  }
  if {!$free} {
    $inst setDoNotTouch 1
    incr held_cells
  }
}
puts "eco_repair: [dict size $eco_cells] ECO cells and [dict size $eco_nets] ECO nets;\
  $held_nets nets and $held_cells released cells held"

set before [eco_signatures]
set eco_masters [dict create]
foreach name [dict keys $eco_cells] {
  dict set eco_masters $name [[[$block findInst $name] getMaster] getName]
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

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

# The resizer buffers a net on its Steiner estimate, and a net that it
# leaves alone keeps the extracted wire, which can run far longer (a
# detour of the global route): what is still over a limit on an ECO net
# gets a buffer, beside the driver where the driver is over (capacitance,
# or its own slew), beside the load where only the load's slew is over, as
# in the release 1.0 rounds (flow/eco.tcl).
proc eco_fix_electrical {} {
  set added 0
  set done {}
  set cap_pins [eco_violators -max_capacitance]
  set slew_pins [eco_violators -max_slew]
  foreach name [concat $cap_pins $slew_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [[sta::sta_to_db_net $net] isDoNotTouch]} {
      continue
    }
    set driver ""
    foreach p [get_pins -quiet -of_objects $net] {
      if {[get_property $p direction] eq "output"} {
        set driver $p
      }
    }
    if {$driver eq "" || [lsearch -exact $done [get_full_name $driver]] >= 0} {
      continue
    }
    set at_driver [expr {[get_property $pin direction] eq "output" \
      || [lsearch -exact $slew_pins [get_full_name $driver]] >= 0}]
    # a net with a dont-touch load refuses the buffer (RSZ-3003), and the
    # miss is left to the check round and sign-off
    if {$at_driver} {
      lappend done [get_full_name $driver]
      if {[catch {insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [eco_pin_xy $driver] \
             -buffer_name eco_drive} message]} {
        puts "eco_repair: no buffer beside driver [get_full_name $driver]: $message"
        continue
      }
      puts "eco_repair: buffer beside driver [get_full_name $driver] for [get_full_name $pin]"
    } else {
      if {[catch {insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location [eco_pin_xy $pin] \
             -buffer_name eco_load} message]} {
        puts "eco_repair: no buffer beside load [get_full_name $pin]: $message"
        continue
      }
      puts "eco_repair: buffer beside load [get_full_name $pin]"
    }
    incr added
  }
  puts "eco_repair: $added buffers for pins still over a limit on the extraction"
  return $added
}

# On a routed layout repair_timing switches the estimate of the nets that
# it changes to the detailed route (design_is_routed), which this version
# serves through the global router's route map; after a read_spef no such
# map exists, and the repair stopped on a segfault at its first move in
# every trial on the first round's routed layout (R18d's second round:
# dbInst::swapMaster into GlobalRouter::addDirtyNet on a size-up, and
# GlobalRouter::getPinGridPositions on a rebuffer). The round times every
# net on the extraction and each net that it changes from its placement
# (see above), so the repair keeps the placement estimate.
rename design_is_routed eco_design_is_routed
proc design_is_routed {args} {
  return 0
}
set repair_options {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose}
if {$mode eq "hold"} {
  repair_timing -hold -hold_margin $::env(ECO_REPAIR_HOLD_MARGIN) {*}$repair_options
} else {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
  eco_report "after the electrical repair"
  eco_fix_electrical
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$repair_options
  repair_timing -hold -hold_margin $::env(ECO_REPAIR_HOLD_MARGIN) {*}$repair_options
}

# Released cells go back to their released size; the buffers in front of
# their loads stay.
proc eco_restore_released {} {
  global released
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $released $name]} {
      continue
    }
    set master [dict get $released $name]
    if {[[$inst getMaster] getName] ne $master} {
      puts "eco_repair: $name back from [[$inst getMaster] getName] to $master"
      if {![$inst swapMaster [[ord::get_db] findMaster $master]]} {
        error "eco_repair: cannot put $name back to $master"
      }
      incr restored
    }
  }
  puts "eco_repair: $restored released cells put back to their released size"
  return $restored
}
set restored [eco_restore_released]
if {$restored > 0} {
  eco_reannotate $extracted_pins $eco_stem
}
# A released cell that the repair had sized up to drive a new connection
# breaks its limit again at its released size (R18b, round 1: a nor4_1 with
# 370 um to its new load, 2.70 ns against 2.51): the pins over a limit now
# get their buffer.
if {$mode ne "hold" && $restored > 0} {
  eco_report "after the released sizes came back"
  eco_fix_electrical
}
# The setup repair's gains on released cells go when those cells come back
# to their released size (R18b, round 2: -0.041 ns in the repair, -0.48 ns
# after the sizes came back). A second setup pass may only buffer and split
# loads, on the ECO's nets, so that no released cell changes. Pin swapping
# is off here too: with -sequence alone the pass swapped pins on a released
# net in a trial of the pre-route round on R22's placement, and the database
# refused it (ODB-0372, dont-touch net).
# The pass may still size a released cell up as it buffers (in the trial
# above, a nor2 and a nor2b beside a leaf buffer, which then overlapped
# their neighbours): those go back once more, and a pin over its limit at
# the released size gets its buffer; what is left short goes to the next
# round on the extraction.
if {$mode eq "timing" && $restored > 0} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "buffer,split" {*}$repair_options
  eco_report "after the second setup pass (buffers and split loads only)"
  if {[eco_restore_released] > 0} {
    eco_reannotate $extracted_pins $eco_stem
    eco_fix_electrical
    eco_report "after the released sizes came back again"
  }
}

# Only the round's new cells and the ECO cells that it resized move.
set movable [dict create]
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name]} {
    continue
  }
  if {![dict exists $eco_cells $name]} {
    lappend added $name
    dict set movable $name 1
  }
}
foreach name [dict keys $eco_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_repair: ECO cell $name was removed by the repair"
  }
  if {[[$inst getMaster] getName] ne [dict get $eco_masters $name]} {
    dict set movable $name 1
  }
}
puts "eco_repair: [llength $added] cells added, [dict size $movable] cells to legalize"
eco_legalize $movable
if {$restored > 0} {
  eco_reannotate $extracted_pins $eco_stem
}
eco_report "after repair (changed nets estimated from placement)"
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3

# the round's cells join the list that later rounds and sign-off read
set handle [open $::env(ECO_REPAIR_CELLS) a]
foreach name $added {
  puts $handle $name
}
close $handle

# -----------------------------------------------------------------------------
# Incremental global route of every changed net
# -----------------------------------------------------------------------------

foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
set changed [eco_changed_nets $before]
# A miss that the repair cannot touch (a path of released nets only) leaves
# every net as it was: the round then writes nothing, and its input stands.
if {[llength $changed] == 0} {
  puts "eco_repair: the repair changed no net; the round writes nothing"
  exit
}
set handle [open $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUT)]_nets.txt w]
puts $handle [join $changed "\n"]
close $handle
set capacities [eco_set_capacities]
eco_guards_begin
global_route -start_incremental
set rules [eco_remake_nets $changed]
global_route -end_incremental -congestion_iterations 10 -allow_congestion -verbose
eco_restore_rules $rules
eco_restore_capacities $capacities
eco_guards_end

# Detailed routing, antenna repair and fill follow in the route stage's own
# sessions (flow/detail_route.tcl).
write_db $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUT)]_grt.odb

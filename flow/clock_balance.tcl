# =============================================================================
# clock_balance.tcl
# Leaf delay cells that bring early clock sinks into the skew window
# =============================================================================

# The tree builder balances the clock-gate branches against the free tree
# from estimates, and its first tree on this block spread the clk sinks over
# 0.87 ns at the slow corner against a 0.6 ns limit (run R05). The late end
# is set by the largest gated branches. Every leaf net whose sinks all
# arrive more than the window ahead of the clock's latest sink at the start
# gets one delay cell on its driver's clock input, chosen to bring the leaf
# to the middle of the window; the leaf net itself is left whole. A delay
# cell loads its leaf buffer with a slow edge, so the shift is larger than
# the cell's own delay: each round measures the shift that every inserted
# cell gave and chooses from those figures. Leaves carried past the latest
# sink take the next smaller cell, early ones the next larger, until no leaf
# is left outside the window.

set ::clock_balance_clock   clk
# The window is set for the extracted layout. In run R12 the balanced tree
# spread its sinks over 0.414 ns at slow on placement estimates and over
# 0.613 ns on sign-off's extraction: the estimate's single clock wire RC
# over-states the delay of the long Metal4/Metal5 trunks, so the subtrees
# with the longest trunks (engine 2's start and state-capture branches) came
# out up to 0.2 ns earlier against the mean than estimated, while the latest
# sinks moved with the mean. A window of 0.30 ns leaves about 0.30 + 0.2 =
# 0.5 ns for the extracted spread against the 0.6 ns limit (0.35 ns until
# R12). On R12's placement with the leaf clean-up of flow/clock_split.tcl
# (trials R14a/b, clock tree stage alone): 0.35 ns gave 429 cells and sinks
# 2.645 to 2.993 ns, 0.30 ns 513 cells and 2.694 to 2.993 ns; 0.25 ns did
# not settle (723 cells, 2.743 to 3.213 ns, one leaf out of reach).
set ::clock_balance_window  0.30
set ::clock_balance_rounds  10
set ::clock_balance_guard   0.03
# delay cells, smallest first, with the shift assumed before one is measured
# (delay into a leaf buffer at the slow corner, ns)
set ::clock_balance_cells {
  sg13g2_buf_8          0.10
  sg13g2_dlygate4sd1_1  0.33
  sg13g2_dlygate4sd2_1  0.41
  sg13g2_dlygate4sd3_1  0.71
}
# the SRAM branch alignment (flow/sram_clock.tcl) steps with this buffer
set ::clock_balance_cell    sg13g2_buf_8

proc clock_balance_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match *gcp* [get_property $cell ref_name]]} {
      continue
    }
    # SRAMs are aligned with their capture flops afterwards
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    lappend sinks $pin
  }
  return $sinks
}

proc clock_balance_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    utl::error FLW 921 "No clock arrival at [get_full_name $pin]."
  }
  return $arrival
}

# Earliest and latest sink of each leaf net: {low high pins}
proc clock_balance_leaves {clock} {
  set sinks [clock_balance_sinks $clock]
  if {![llength $sinks]} {
    utl::error FLW 922 "Clock $clock has no register sinks."
  }
  set leaves [dict create]
  foreach pin $sinks {
    set arrival [clock_balance_arrival $pin]
    set net [get_full_name [get_nets -of_objects $pin]]
    if {[dict exists $leaves $net]} {
      lassign [dict get $leaves $net] low high pins
      dict set leaves $net [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}] [lappend pins $pin]]
    } else {
      dict set leaves $net [list $arrival $arrival [list $pin]]
    }
  }
  return $leaves
}

proc clock_balance_span {leaves} {
  set earliest 1e9
  set latest -1e9
  dict for {net entry} $leaves {
    set earliest [expr {min($earliest, [lindex $entry 0])}]
    set latest [expr {max($latest, [lindex $entry 1])}]
  }
  return [list $earliest $latest]
}

# Shift of each cell kind: the mean of those measured, else the assumed one
proc clock_balance_shift {cell} {
  if {[info exists ::clock_balance_measured($cell)] && [llength $::clock_balance_measured($cell)] > 0} {
    set sum 0.0
    foreach value $::clock_balance_measured($cell) {
      set sum [expr {$sum + $value}]
    }
    return [expr {$sum / [llength $::clock_balance_measured($cell)]}]
  }
  return [dict get $::clock_balance_cells $cell]
}

# The cell whose shift brings a leaf nearest the middle of the window
# without its latest sink passing the target
proc clock_balance_pick {low high} {
  set middle [expr {$::clock_balance_target - $::clock_balance_window / 2.0}]
  set want [expr {$middle - ($low + $high) / 2.0}]
  set room [expr {$::clock_balance_target - $high - $::clock_balance_guard}]
  set pick ""
  set best 1e9
  foreach {cell assumed} $::clock_balance_cells {
    set shift [clock_balance_shift $cell]
    if {$shift <= $room && abs($shift - $want) < $best} {
      set pick $cell
      set best [expr {abs($shift - $want)}]
    }
  }
  return $pick
}

proc clock_balance_step {cell direction} {
  set cells [dict keys $::clock_balance_cells]
  set index [expr {[lsearch -exact $cells $cell] + $direction}]
  if {$index < 0 || $index >= [llength $cells]} {
    return ""
  }
  return [lindex $cells $index]
}

# One round: insert, resize or keep. Returns the number of changes.
proc clock_balance_round {clock index} {
  set block [ord::get_db_block]
  set leaves [clock_balance_leaves $clock]
  lassign [clock_balance_span $leaves] earliest latest
  if {![info exists ::clock_balance_target]} {
    set ::clock_balance_target $latest
  }
  set target $::clock_balance_target
  set floor [expr {$target - $::clock_balance_window}]

  # shifts of the cells in place, against each leaf's own first arrival
  array unset ::clock_balance_measured
  dict for {net entry} $leaves {
    if {[info exists ::clock_balance_cell_of($net)]} {
      lassign $::clock_balance_cell_of($net) name first
      set cell [[[$block findInst $name] getMaster] getName]
      lassign $entry low high
      lappend ::clock_balance_measured($cell) [expr {($low + $high) / 2.0 - $first}]
    }
  }

  set inserted 0
  set resized 0
  set stuck 0
  set resizes {}
  set removals {}
  dict for {net entry} $leaves {
    lassign $entry low high pins
    if {[info exists ::clock_balance_cell_of($net)]} {
      lassign $::clock_balance_cell_of($net) name first
      set inst [$block findInst $name]
      set cell [[$inst getMaster] getName]
      set step 0
      if {$high > $target + $::clock_balance_guard} {
        set step -1
      } elseif {$low < $floor} {
        set step 1
      }
      if {$step == 0} {
        continue
      }
      # a leaf that turns back has no cell between the two sizes
      set next [clock_balance_step $cell $step]
      if {[info exists ::clock_balance_last($net)] && $::clock_balance_last($net) == -$step} {
        incr stuck
        continue
      }
      # the smallest cell still carries the leaf past the target: it goes
      if {$next eq "" && $step < 0} {
        lappend removals $inst
        unset ::clock_balance_cell_of($net)
        set ::clock_balance_last($net) $step
        incr resized
        continue
      }
      if {$next eq ""} {
        incr stuck
        continue
      }
      lappend resizes $inst $next
      set ::clock_balance_last($net) $step
      incr resized
      continue
    }
    if {$low >= $floor || [info exists ::clock_balance_last($net)]} {
      continue
    }
    set cell [clock_balance_pick $low $high]
    set driver [clock_balance_driver_input [[sta::sta_to_db_pin [lindex $pins 0]] getNet]]
    if {$cell eq "" || $driver eq ""} {
      incr stuck
      continue
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] ok x y
    set dbu [$block getDbUnitsPerMicron]
    set name "clkbal_${index}_$inserted"
    set buffer [insert_buffer -buffer_cell $cell -load_pins [list $driver] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name "${name}_net"]
    set buffer [sta::sta_to_db_inst $buffer]
    if {$buffer eq "NULL" || $buffer eq ""} {
      utl::error FLW 925 "insert_buffer made no $name on $net."
    }
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getNet] setSigType CLOCK
      }
    }
    set ::clock_balance_cell_of($net) [list [$buffer getName] [expr {($low + $high) / 2.0}]]
    incr inserted
  }
  # resized in the database once the buffering is done, since the estimate
  # does not follow a swap (EST-0104)
  foreach {inst next} $resizes {
    $inst swapMaster [[ord::get_db] findMaster $next]
  }
  foreach inst $removals {
    clock_balance_remove $inst
  }
  set shifts {}
  foreach {cell assumed} $::clock_balance_cells {
    lappend shifts [format "%s %.3f" $cell [clock_balance_shift $cell]]
  }
  utl::info FLW 923 [format "Clock balance round %s: sinks %.3f to %.3f ns against %.3f, %d cells inserted, %d resized, %d leaves out of reach; shifts %s." \
    $index $earliest $latest $target $inserted $resized $stuck [join $shifts ", "]]
  return [expr {$inserted + $resized}]
}

# A delay cell out of its leaf: the driver's input goes back to the net that
# fed the cell.
proc clock_balance_remove {inst} {
  set input_net ""
  set output_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    }
  }
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbNet_destroy $output_net
}

# The clock input pin of a leaf net's driving cell (buffer or clock gate),
# as a timing pin
proc clock_balance_driver_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach input [[$iterm getInst] getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"
          || [[$input getNet] getSigType] ne "CLOCK"} {
        continue
      }
      foreach pin [get_pins -of_objects [get_nets [[$input getNet] getName]]] {
        if {[sta::sta_to_db_pin $pin] eq $input} {
          return $pin
        }
      }
    }
  }
  return ""
}

proc clock_balance {} {
  unset -nocomplain ::clock_balance_target
  array unset ::clock_balance_cell_of
  array unset ::clock_balance_last
  set rounds 0
  for {set index 0} {$index < $::clock_balance_rounds} {incr index} {
    estimate_parasitics -placement
    if {[clock_balance_round $::clock_balance_clock $index] == 0} {
      break
    }
    incr rounds
  }
  estimate_parasitics -placement
  lassign [clock_balance_span [clock_balance_leaves $::clock_balance_clock]] earliest latest
  global_connect
  utl::info FLW 924 [format "Clock balance: %d delay cells in %d rounds, sinks %.3f to %.3f ns." \
    [array size ::clock_balance_cell_of] $rounds $earliest $latest]
  return [array size ::clock_balance_cell_of]
}

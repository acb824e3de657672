# =============================================================================
# clock_balance.tcl
# Leaf delay buffers that bring early clock sinks into the skew window
# =============================================================================

# The tree builder balances the clock-gate branches against the free tree
# from estimates, and its first tree on this block spread the clk sinks over
# 0.87 ns at the slow corner against a 0.6 ns limit (run R05). The late end
# is set by the largest gated branches. Every leaf net whose sinks all
# arrive more than the window ahead of the latest sink gets one delay cell
# on its driver's clock input, chosen to bring the leaf to the middle of the
# window, once a round, until no such leaf is left. The leaf net itself is
# left whole. Leaves that even the smallest cell would carry past the latest
# sink are left alone and listed.

set ::clock_balance_clock   clk
set ::clock_balance_window  0.40
set ::clock_balance_rounds  8
# delay cells and their delay into a leaf buffer at the slow corner (ns)
set ::clock_balance_cells {
  sg13g2_buf_8          0.10
  sg13g2_dlygate4sd1_1  0.33
  sg13g2_dlygate4sd2_1  0.41
  sg13g2_dlygate4sd3_1  0.71
}
set ::clock_balance_guard   0.03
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

proc clock_balance_round {clock index {apply 1}} {
  set block [ord::get_db_block]
  set sinks [clock_balance_sinks $clock]
  if {![llength $sinks]} {
    utl::error FLW 922 "Clock $clock has no register sinks."
  }

  # earliest and latest sink of each leaf net
  set latest -1e9
  set leaves [dict create]
  foreach pin $sinks {
    set arrival [clock_balance_arrival $pin]
    set net [get_full_name [get_nets -of_objects $pin]]
    if {$arrival > $latest} {
      set latest $arrival
    }
    if {[dict exists $leaves $net]} {
      lassign [dict get $leaves $net] low high pins
      dict set leaves $net [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}] [lappend pins $pin]]
    } else {
      dict set leaves $net [list $arrival $arrival [list $pin]]
    }
  }

  set floor [expr {$latest - $::clock_balance_window}]
  set earliest 1e9
  dict for {net entry} $leaves {
    set earliest [expr {min($earliest, [lindex $entry 0])}]
  }

  set inserted 0
  set stuck 0
  set middle [expr {$latest - $::clock_balance_window / 2.0}]
  dict for {net entry} $leaves {
    lassign $entry low high pins
    if {$low >= $floor} {
      continue
    }
    # the cell nearest the shift to the middle that keeps the leaf's latest
    # sink under the clock's latest
    set want [expr {$middle - ($low + $high) / 2.0}]
    set room [expr {$latest - $high - $::clock_balance_guard}]
    set cell ""
    set best 1e9
    foreach {name delay} $::clock_balance_cells {
      if {$delay <= $room && abs($delay - $want) < $best} {
        set cell $name
        set best [expr {abs($delay - $want)}]
      }
    }
    if {$cell eq ""} {
      incr stuck
      continue
    }
    if {!$apply} {
      incr inserted
      continue
    }
    set driver [clock_balance_driver_input [[sta::sta_to_db_pin [lindex $pins 0]] getNet]]
    if {$driver eq ""} {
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
      if {[$iterm isOutputSignal] || [$iterm isInputSignal]} {
        [$iterm getNet] setSigType CLOCK
      }
    }
    incr inserted
  }
  utl::info FLW 923 [format "Clock balance round %s: sinks %.3f to %.3f ns, %d leaves below %.3f ns %s, %d left (would pass the latest sink)." \
    $index $earliest $latest $inserted $floor [expr {$apply ? "buffered" : "found"}] $stuck]
  return $inserted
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
  set total 0
  for {set index 0} {$index < $::clock_balance_rounds} {incr index} {
    estimate_parasitics -placement
    set inserted [clock_balance_round $::clock_balance_clock $index]
    if {$inserted == 0} {
      break
    }
    incr total $inserted
  }
  estimate_parasitics -placement
  set left [clock_balance_round $::clock_balance_clock final 0]
  global_connect
  utl::info FLW 924 "Clock balance added $total delay cells; $left leaves still below the window."
  return $total
}

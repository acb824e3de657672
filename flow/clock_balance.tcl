# =============================================================================
# clock_balance.tcl
# Leaf delay buffers that bring early clock sinks into the skew window
# =============================================================================

# The tree builder balances the clock-gate branches against the free tree
# from estimates, and its first tree on this block spread the clk sinks over
# 0.87 ns at the slow corner against a 0.6 ns limit (run R05). The late end
# is set by the largest gated branches. Every leaf net whose sinks all
# arrive more than the window ahead of the latest sink gets a buffer between
# its driver and its sinks, once a round, until no such leaf is left. Leaves
# that would overshoot the latest sink are left alone and listed.

set ::clock_balance_clock   clk
set ::clock_balance_window  0.45
set ::clock_balance_cell    sg13g2_buf_8
set ::clock_balance_rounds  8
set ::clock_balance_step    0.12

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
  dict for {net entry} $leaves {
    lassign $entry low high pins
    if {$low >= $floor} {
      continue
    }
    if {$high + $::clock_balance_step > $latest} {
      incr stuck
      continue
    }
    if {!$apply} {
      incr inserted
      continue
    }
    # the buffer sits at the centre of the leaf's sinks
    set x 0
    set y 0
    foreach pin $pins {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      lassign [$inst getLocation] px py
      incr x $px
      incr y $py
    }
    set dbu [$block getDbUnitsPerMicron]
    set count [llength $pins]
    set location [list [expr {double($x) / $count / $dbu}] [expr {double($y) / $count / $dbu}]]
    set name "clkbal_${index}_$inserted"
    set buffer [insert_buffer -buffer_cell $::clock_balance_cell -net [get_nets $net] \
      -load_pins $pins -location $location -buffer_name $name -net_name "${name}_net"]
    set buffer [sta::sta_to_db_inst $buffer]
    if {$buffer eq "NULL" || $buffer eq ""} {
      utl::error FLW 925 "insert_buffer made no $name on $net."
    }
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getNet] setSigType CLOCK
      }
    }
    incr inserted
  }
  utl::info FLW 923 [format "Clock balance round %s: sinks %.3f to %.3f ns, %d leaves below %.3f ns %s, %d left (would pass the latest sink)." \
    $index $earliest $latest $inserted $floor [expr {$apply ? "buffered" : "found"}] $stuck]
  return $inserted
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
  utl::info FLW 924 "Clock balance added $total buffers; $left leaves still below the window."
  return $total
}

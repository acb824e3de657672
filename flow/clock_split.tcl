# =============================================================================
# clock_split.tcl
# Splits the clock leaves whose sinks lie too far apart for the slew limit
# =============================================================================

# The tree builder clusters the registers of a clock gate by count, and where
# a gate's registers are spread along a band one leaf buffer drives sinks up
# to a millimetre apart; the far sinks then see the slowest clock edges of
# the block. clock_split_leaves reads the slew at every register and SRAM
# clock pin (the parasitics in use at the slow corner), and for each leaf
# net with a pin over max_slew it groups the sinks by place into groups of
# at most group_um across, moves the leaf buffer to the group nearest to it
# and drives every other group from a copy of that buffer on the same input
# net, placed at the group's centre. Each sink keeps one buffer stage
# between it and the tree, so its insertion delay changes only by the
# shorter wire. Returns the names of the nets that it changed; detailed
# placement follows.

proc clock_split_sink_pins {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    # registers, clock gates and SRAMs; the tree's own buffers are not sinks
    if {[string match "sg13g2_buf_*" [$master getName]]
        || [string match "sg13g2_antenna*" [$master getName]]} {
      continue
    }
    lappend sinks $iterm
  }
  return $sinks
}

proc clock_split_pin_slew {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin slew_max]
}

proc clock_split_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set n [llength $iterms]
  return [list [expr {$x / $n}] [expr {$y / $n}]]
}

# Groups by a sweep along the longer side of the net's box: a new group
# starts wherever the next sink is more than group_um from the group's first.
proc clock_split_groups {iterms group_dbu} {
  set rows {}
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok px py
    lappend rows [list $px $py $iterm]
    lappend xs $px
    lappend ys $py
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set groups {}
  set group {}
  set start {}
  foreach row [lsort -integer -index $axis $rows] {
    set c [lindex $row $axis]
    if {$start ne "" && $c - $start > $group_dbu} {
      lappend groups $group
      set group {}
      set start {}
    }
    if {$start eq ""} {
      set start $c
    }
    lappend group [lindex $row 2]
  }
  lappend groups $group
  return $groups
}

proc clock_split_leaves {max_slew group_um} {
  set block [ord::get_db_block]
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set group_dbu [expr {round($group_um * $dbu)}]
  set added 0
  set split_nets 0
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks [clock_split_sink_pins $net]
    if {[llength $sinks] < 2} {
      continue
    }
    set worst 0.0
    foreach iterm $sinks {
      set worst [expr {max($worst, [clock_split_pin_slew $iterm])}]
    }
    if {$worst <= $max_slew} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match "sg13g2_buf_*" [[$driver getMaster] getName]]} {
      puts "clock_split: [$net getName] slew [format %.3f $worst] ns, driver is no buffer, left"
      continue
    }
    set groups [clock_split_groups $sinks $group_dbu]
    if {[llength $groups] < 2} {
      puts "clock_split: [$net getName] slew [format %.3f $worst] ns within $group_um um, left"
      continue
    }
    set input_net [[$driver findITerm A] getNet]
    lappend changed [$input_net getName] [$net getName]
    lassign [$driver getLocation] dx0 dy0
    # the leaf buffer keeps the group nearest to it
    set keep 0
    set best ""
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [clock_split_centre [lindex $groups $i]] cx cy
      set d [expr {abs($cx - $dx0) + abs($cy - $dy0)}]
      if {$best eq "" || $d < $best} {
        set best $d
        set keep $i
      }
    }
    set loads_other [expr {[llength [$net getITerms]] - 1 - [llength $sinks]}]
    for {set i 0} {$i < [llength $groups]} {incr i} {
      set group [lindex $groups $i]
      lassign [clock_split_centre $group] cx cy
      if {$i == $keep} {
        $driver setLocation [expr {round($cx)}] [expr {round($cy)}]
        $driver setPlacementStatus PLACED
        continue
      }
      set name "clksplit_[$driver getName]_$i"
      set inst [odb::dbInst_create $block [$driver getMaster] $name]
      set new_net [odb::dbNet_create $block "${name}_net"]
      lappend changed [$new_net getName]
      $new_net setSigType CLOCK
      [$inst findITerm A] connect $input_net
      [$inst findITerm X] connect $new_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $new_net
      }
      $inst setLocation [expr {round($cx)}] [expr {round($cy)}]
      $inst setPlacementStatus PLACED
      incr added
    }
    incr split_nets
    puts "clock_split: [$net getName] slew [format %.3f $worst] ns, [llength $sinks] sinks in\
      [llength $groups] groups of at most $group_um um ($loads_other other loads stay)"
  }
  puts "clock_split: $split_nets leaf nets split, $added buffers added"
  return [lsort -unique $changed]
}

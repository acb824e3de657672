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

# With span_only set (after the tree is built, on placement estimates) the
# slew is not read: every leaf net whose registers lie more than group_um
# apart is split, the registers alone count as sinks, and the copies are
# named clkgroup_* so that a later split of the same leaf finds its names
# free.
proc clock_split_leaves {max_slew group_um {span_only 0}} {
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
    if {$span_only} {
      set sinks {}
      set tree 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[clock_rehome_tree_net $iterm] ne ""} {
          set tree 1
        } elseif {[clock_rehome_is_register $iterm]} {
          lappend sinks $iterm
        }
      }
      # a leaf net only: branch nets are the tree builder's
      if {$tree || [llength $sinks] < 2} {
        continue
      }
      set worst 0.0
    } else {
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
      if {$span_only} {
        continue
      }
      puts "clock_split: [$net getName] slew [format %.3f $worst] ns within $group_um um, left"
      continue
    }
    set input_net [[$driver findITerm A] getNet]
    # after the tree is built the Liberty's fanout limit holds on the branch
    # that takes the copies
    if {$span_only} {
      set parent_loads [expr {[llength [$input_net getITerms]] - 1}]
      if {$parent_loads + [llength $groups] - 1 > $::env(CTS_LEAF_FANOUT)} {
        puts "clock_split: [$net getName] sinks wider than $group_um um, [llength $groups] groups,\
          left: branch [$input_net getName] would drive [expr {$parent_loads + [llength $groups] - 1}] loads"
        continue
      }
    }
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
      set name "[expr {$span_only ? {clkgroup} : {clksplit}}]_[$driver getName]_$i"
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
    set why [expr {$span_only ? "sinks wider than $group_um um" : "slew [format %.3f $worst] ns"}]
    puts "clock_split: [$net getName] $why, [llength $sinks] sinks in\
      [llength $groups] groups of at most $group_um um ($loads_other other loads stay)"
  }
  puts "clock_split: $split_nets leaf nets split, $added buffers added"
  return [lsort -unique $changed]
}

# -----------------------------------------------------------------------------
# Registers on branch nets
# -----------------------------------------------------------------------------

# The tree builder hangs a register on a branch net when the register lies
# nearer to a branch than to any leaf cluster. Such a net carries tree
# buffers and a register: it then keeps the default rule and layers (a net
# with a register load is no trunk), runs up to a millimetre on Metal2 to
# Metal4 and gives its register the slowest clock edge of the block (run R12:
# 340 ps at typical on five registers of level-6 nets, 230 to 480 um from
# their drivers). clock_rehome_branch_registers moves every register of a
# net that also drives tree buffers to the leaf net below that net whose
# driver lies nearest to the register. The leaf lies in the register's own
# subtree, so it passes the same clock gates; the register gains one leaf
# buffer stage, which brings it nearer to the other registers' insertion
# delay, and the branch net becomes a trunk of buffers only. Clock gates and
# SRAM clock pins stay where they are. Returns the number of registers moved.

# A tree buffer: a buffer or delay cell whose output drives a clock net with
# loads. The builder's dummy loads drive nothing.
proc clock_rehome_tree_net {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![string match "sg13g2_buf_*" $master] && ![string match "sg13g2_dlygate*" $master]} {
    return ""
  }
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal]} {
      continue
    }
    set net [$out getNet]
    if {$net ne "NULL" && $net ne "" && [$net getSigType] eq "CLOCK"
        && [llength [$net getITerms]] > 1} {
      return $net
    }
  }
  return ""
}

proc clock_rehome_is_register {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  set name [$master getName]
  # flip-flops of the library (sg13g2_dfrbp*, sg13g2_sdfrbp*, ...)
  return [expr {[string match "sg13g2_*df*" $name] && [[$iterm getMTerm] getName] eq "CLK"}]
}

# Leaf nets under a net: nets of registers reached through tree buffers that
# drive no further tree buffer. {name net driver_x driver_y} each, sorted by name.
proc clock_rehome_leaves {net} {
  set leaves {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set children {}
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set child [clock_rehome_tree_net $iterm]
      if {$child ne "" && ![dict exists $seen [$child getName]]} {
        dict set seen [$child getName] 1
        lappend children $child
      }
    }
    if {[llength $children]} {
      lappend queue {*}$children
    } elseif {$current ne $net} {
      # a leaf of registers: the SRAM branches carry an SRAM clock pin alone
      set driver ""
      set registers 0
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } elseif {[clock_rehome_is_register $iterm]} {
          incr registers
        }
      }
      if {$driver ne "" && $registers} {
        lassign [$driver getLocation] x y
        lappend leaves [list [$current getName] $current $x $y]
      }
    }
  }
  return [lsort -index 0 $leaves]
}

proc clock_rehome_branch_registers {} {
  set block [ord::get_db_block]
  set dbu [[$block getTech] getDbUnitsPerMicron]
  # branch nets first, sorted by name so that the result repeats
  set branches {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set has_buffer 0
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[clock_rehome_tree_net $iterm] ne ""} {
        set has_buffer 1
      } elseif {[clock_rehome_is_register $iterm]} {
        lappend registers $iterm
      }
    }
    if {$has_buffer && [llength $registers]} {
      lappend branches [list [$net getName] $net $registers]
    }
  }
  set moved 0
  set left 0
  set longest 0.0
  foreach row [lsort -index 0 $branches] {
    lassign $row name net registers
    set leaves [clock_rehome_leaves $net]
    if {![llength $leaves]} {
      puts "clock_rehome: $name has no leaf below it, [llength $registers] registers left"
      continue
    }
    foreach iterm $registers {
      lassign [$iterm getAvgXY] ok px py
      set best ""
      set target ""
      foreach leaf $leaves {
        lassign $leaf leaf_name leaf_net lx ly
        # the Liberty's fanout limit
        if {[llength [$leaf_net getITerms]] - 1 >= $::env(CTS_LEAF_FANOUT)} {
          continue
        }
        set d [expr {abs($px - $lx) + abs($py - $ly)}]
        if {$best eq "" || $d < $best} {
          set best $d
          set target $leaf_net
        }
      }
      if {$target eq ""} {
        puts "clock_rehome: [[$iterm getInst] getName] left on $name, every leaf below drives\
          $::env(CTS_LEAF_FANOUT) loads"
        incr left
        continue
      }
      $iterm disconnect
      $iterm connect $target
      incr moved
      set longest [expr {max($longest, double($best) / $dbu)}]
    }
  }
  puts "clock_rehome: $moved registers on [llength $branches] branch nets moved to their nearest leaf\
    (farthest [format %.0f $longest] um from the leaf driver), $left left"
  return $moved
}

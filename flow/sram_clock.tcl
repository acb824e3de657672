# =============================================================================
# sram_clock.tcl
# SRAM clock pins on the register tree, beside their capture flops
# =============================================================================

# The tree builder puts macro clock pins on a tree of their own and balances
# it coarsely against the registers, while the 512x32 read leaves about
# 1.3 ns for wire, setup and skew. So the SRAM clock pins are taken off the
# clock before the tree is built, and each is then hung on the branch that
# clocks the flops capturing its read data. Those flops may sit behind a
# clock gate that the SRAM must not follow, so the new clock buffer is driven
# from the net above the highest clock gate on the capture flops' branch, or
# from their leaf buffer's input where no gate is on it. Once the tree is
# balanced, buffers ahead of the SRAM bring its clock up to its capture
# flops' arrival.

set ::sram_clock_pin     A_CLK
set ::sram_data_pattern  A_DOUT*
set ::sram_clock_fanout  8
# below the macro: its 10 um halo and 2 um more
set ::sram_clock_offset_um 12.0

proc sram_clock_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set pin [$inst findITerm $::sram_clock_pin]
      if {$pin ne "NULL"} {
        lappend found $inst
      }
    }
  }
  return $found
}

# Before the tree: disconnect every SRAM clock pin, remembering its net.
proc sram_clock_detach {} {
  set ::sram_clock_nets [dict create]
  set count 0
  foreach inst [sram_clock_macros] {
    set pin [$inst findITerm $::sram_clock_pin]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      utl::error FLW 911 "[$inst getName]/$::sram_clock_pin has no net."
    }
    dict set ::sram_clock_nets [$inst getName] [$net getName]
    $pin disconnect
    incr count
  }
  if {$count == 0} {
    utl::error FLW 912 "No SRAM with a $::sram_clock_pin pin."
  }
  utl::info FLW 913 "Took $count SRAM clock pins off the clock ahead of the tree."
}

# The register clock pin of a cell, or NULL for a cell that is no register
proc sram_clock_register_pin {inst} {
  set lib_cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  if {$lib_cell eq "NULL" || $lib_cell eq ""} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    set port [$lib_cell find_liberty_port [[$iterm getMTerm] getName]]
    if {$port ne "NULL" && $port ne "" && [sta::liberty_port_property $port is_register_clock]} {
      return $iterm
    }
  }
  return NULL
}

proc sram_clock_is_buffer {inst} {
  set lib_cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$lib_cell ne "NULL" && $lib_cell ne "" && ([$lib_cell is_buffer] || [$lib_cell is_inverter])}]
}

# The clock-pin nets of the registers that capture the SRAM's read data,
# through buffers and inverters, with how many capture flops each clocks.
proc sram_clock_capture_nets {inst} {
  set counts [dict create]
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[string match $::sram_data_pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set cell [$load getInst]
        if {$cell eq $inst} {
          continue
        }
        set clock_pin [sram_clock_register_pin $cell]
        if {$clock_pin ne "NULL"} {
          if {[$clock_pin getNet] ne "NULL"} {
            dict incr counts [[$clock_pin getNet] getName]
          }
        } elseif {[sram_clock_is_buffer $cell]} {
          foreach out [$cell getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $counts
}

proc sram_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc sram_clock_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

proc sram_clock_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      set lib_cell [sta::find_liberty_cell [[$inst getMaster] getName]]
      set port [$lib_cell find_liberty_port [[$iterm getMTerm] getName]]
      if {$port ne "NULL" && $port ne "" && [sta::liberty_port_property $port is_clock]} {
        return [$iterm getNet]
      }
      set found [$iterm getNet]
    }
  }
  return [expr {[info exists found] ? $found : "NULL"}]
}

# The net that feeds the capture flops' branch from above its highest clock
# gate, or the leaf buffer's input net where the branch has no gate
proc sram_clock_branch {leaf_buffer} {
  set branch [sram_clock_input_net $leaf_buffer]
  set net $branch
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [sram_clock_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set net [sram_clock_input_net $cell]
    if {[string match *gcp* [[$cell getMaster] getName]]} {
      set branch $net
    }
  }
  if {$branch eq "NULL"} {
    utl::error FLW 919 "No clock branch above [$leaf_buffer getName]."
  }
  return $branch
}

# After the balance: buffers ahead of each SRAM clock pin until it arrives
# within the step of its capture flops' latest arrival.
set ::sram_clock_step_ns  0.10
set ::sram_clock_rounds   12

proc sram_clock_sta_pin {iterm} {
  foreach pin [get_pins -of_objects [get_nets [[$iterm getNet] getName]]] {
    if {[sta::sta_to_db_pin $pin] eq $iterm} {
      return $pin
    }
  }
  utl::error FLW 926 "No timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
}

proc sram_clock_capture_arrival {inst} {
  set latest -1e9
  dict for {net_name count} [sram_clock_capture_nets $inst] {
    foreach pin [get_pins -of_objects [get_nets $net_name]] {
      if {[get_property $pin direction] eq "input"} {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
      }
    }
  }
  return $latest
}

proc sram_clock_align {} {
  set block [ord::get_db_block]
  set added 0
  foreach inst [sram_clock_macros] {
    set name [$inst getName]
    for {set round 0} {$round < $::sram_clock_rounds} {incr round} {
      estimate_parasitics -placement
      set pin [sram_clock_sta_pin [$inst findITerm $::sram_clock_pin]]
      set own [get_property $pin arrival_max_rise]
      set target [sram_clock_capture_arrival $inst]
      if {$own >= $target - $::sram_clock_step_ns} {
        break
      }
      set net [get_nets -of_objects $pin]
      set pin_box [[$inst findITerm $::sram_clock_pin] getBBox]
      set dbu [$block getDbUnitsPerMicron]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
      set y [expr {[[$inst getBBox] yMin] / double($dbu) - $::sram_clock_offset_um - 4.0}]
      set buffer [insert_buffer -buffer_cell $::clock_balance_cell -net $net -load_pins [list $pin] \
        -location [list $x $y] -buffer_name "sram_align_${added}" -net_name "sram_align_${added}_net"]
      foreach iterm [[sta::sta_to_db_inst $buffer] getITerms] {
        if {[$iterm isOutputSignal]} {
          [$iterm getNet] setSigType CLOCK
        }
      }
      incr added
    }
    estimate_parasitics -placement
    set own [get_property [sram_clock_sta_pin [$inst findITerm $::sram_clock_pin]] arrival_max_rise]
    utl::info FLW 920 [format "%s: clock %.3f ns, capture flops up to %.3f ns." \
      $name $own [sram_clock_capture_arrival $inst]]
  }
  global_connect
  return $added
}

# After the tree: a sibling of the capture flops' leaf buffer for each SRAM.
proc sram_clock_attach {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report {}
  foreach inst [sram_clock_macros] {
    set name [$inst getName]
    set counts [sram_clock_capture_nets $inst]
    if {![dict size $counts]} {
      utl::error FLW 914 "$name: no register captures $::sram_data_pattern."
    }
    # the leaf that clocks most capture flops
    set best ""
    set most 0
    dict for {net_name count} $counts {
      if {$count > $most} {
        set best $net_name
        set most $count
      }
    }
    set leaf [$block findNet $best]
    set leaf_driver [sram_clock_driver $leaf]
    if {$leaf_driver eq "NULL"} {
      utl::error FLW 915 "$name: capture leaf $best has no driving cell."
    }
    set leaf_buffer [$leaf_driver getInst]
    if {![sram_clock_is_buffer $leaf_buffer]} {
      utl::error FLW 916 "$name: capture leaf $best is not driven by a clock buffer."
    }
    set parent [sram_clock_branch $leaf_buffer]
    if {[sram_clock_loads $parent] >= $::sram_clock_fanout} {
      utl::error FLW 917 "$name: branch [$parent getName] already drives $::sram_clock_fanout loads."
    }
    # the new buffer and its net
    set master [$leaf_buffer getMaster]
    set buffer [odb::dbInst_create $block $master "sram_clkbuf_[llength $report]"]
    set net [odb::dbNet_create $block "sram_clk_[llength $report]"]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $parent
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    [$inst findITerm $::sram_clock_pin] connect $net
    # at the clock pin, just below the macro's halo
    set pin_box [[$inst findITerm $::sram_clock_pin] getBBox]
    set macro_box [$inst getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {[$macro_box yMin] - round($::sram_clock_offset_um * $dbu) - [$master getHeight]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend report [format "%s: %s on %s (%d of its capture flops on %s)" \
      $name [$buffer getName] [$parent getName] $most $best]
  }
  foreach line $report {
    utl::info FLW 918 $line
  }
  global_connect
  return [llength $report]
}

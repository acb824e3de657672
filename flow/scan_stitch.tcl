# =============================================================================
# scan_stitch.tcl
# Scan chains stitched by placement, with lockup latches
# =============================================================================

# A database whose scan inputs are already wired is only traced, so the same
# script writes the chain file for any later stage of the layout.

proc scan_env { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

proc scan_is_flop { inst } {
  return [expr { [[$inst getMaster] findMTerm SCD] ne "NULL" }]
}

proc scan_is_latch { inst } {
  set master [$inst getMaster]
  return [expr { [$master findMTerm GATE_N] ne "NULL" && [$master findMTerm D] ne "NULL" }]
}

# Cells that pass a signal unchanged, as the flow inserts them on scan and
# clock nets (port, repair, hold and tree buffers)
proc scan_is_repeater { inst } {
  return [regexp {^sg13g2_(buf|dlygate|clkbuf)} [[$inst getMaster] getName]]
}

proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getIoType] eq "OUTPUT" } {
      return $iterm
    }
  }
  return "NULL"
}

# Input port that clocks a pin, through buffers and clock gates
proc scan_clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net ne "NULL" && $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [$inst findITerm GCLK] ne "NULL" } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [scan_is_repeater $inst] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_output_net { block iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

# Serpentine walk over units {x y members}, in bands of band_height either
# northward or southward
proc scan_serpentine { units band_height northward } {
  if { [llength $units] == 0 } {
    return {}
  }
  set y_min [lindex [lsort -integer -index 1 $units] 0 1]
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set band [expr { ($y - $y_min) / $band_height }]
    if { !$northward } {
      set band [expr { -$band }]
    }
    set column [expr { ($band % 2 == 0) ? $x : -$x }]
    lappend keyed [list $band $column $unit]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed { lindex $entry 2 }]
}

# Units of the west half northward, then the east half southward, so both
# chain ends lie at the south edge beside the scan ports
proc scan_stripe_walk { units band_height } {
  set units [lsort -integer -index 0 $units]
  set half [expr { [llength $units] / 2 }]
  set west [lrange $units 0 [expr { $half - 1 }]]
  set east [lrange $units $half end]
  return [concat [scan_serpentine $west $band_height 1] \
                 [scan_serpentine $east $band_height 0]]
}

proc scan_unit_size { unit } {
  return [llength [lindex $unit 2]]
}

proc scan_port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 701 "Scan port $name is missing."
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Scan loads of a net, reached through repeaters: scan data pins of flops,
# data pins of lockup latches and scan outputs
proc scan_successors { net } {
  set found {}
  set pending [list $net]
  set seen {}
  while { [llength $pending] > 0 } {
    set pending [lassign $pending current]
    if { [dict exists $seen [$current getId]] } {
      continue
    }
    dict set seen [$current getId] 1
    foreach bterm [$current getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]] } {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { $pin eq "SCD" && [scan_is_flop $inst] } {
        lappend found [list flop $inst]
      } elseif { $pin eq "D" && [scan_is_latch $inst] } {
        lappend found [list lockup $inst]
      } elseif { $pin eq "A" && [scan_is_repeater $inst] } {
        set next [[$inst findITerm X] getNet]
        if { $next ne "NULL" } {
          lappend pending $next
        }
      }
    }
  }
  return $found
}

set scan_start       [clock milliseconds]
set scan_block       [ord::get_db_block]
set scan_db          [ord::get_db]
set scan_chain_count [scan_env SCAN_CHAINS 8]
set scan_band        [expr { round([scan_env SCAN_BAND_UM 25] * [$scan_block getDbUnitsPerMicron]) }]
set scan_chain_file  [scan_env SCAN_CHAIN_FILE \
  [file join [scan_env RESULTS_DIR .] scan_chains.txt]]

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

set scan_flops   {}
set scan_plain   {}
set scan_wired   0
foreach inst [$scan_block getInsts] {
  if { [scan_is_flop $inst] } {
    lappend scan_flops $inst
    if { [[$inst findITerm SCD] getNet] ne "NULL" } {
      incr scan_wired
    }
  } elseif { [regexp {^sg13g2_(df|sdf)} [[$inst getMaster] getName]] } {
    lappend scan_plain [$inst getName]
  }
}
if { [llength $scan_plain] > 0 } {
  utl::error FLW 702 "[llength $scan_plain] flops have no scan input, first [lindex $scan_plain 0]."
}
if { [llength $scan_flops] < $scan_chain_count } {
  utl::error FLW 703 "Only [llength $scan_flops] scan flops for $scan_chain_count chains."
}
utl::info FLW 704 "[llength $scan_flops] scan flops, $scan_wired with a wired scan input."
if { $scan_wired == 0 && [scan_env SCAN_TRACE_ONLY 0] } {
  utl::error FLW 717 "No scan chain is wired in this database."
}

if { $scan_wired == 0 } {

  # ---------------------------------------------------------------------------
  # Clock domains and synchronizer pairs
  # ---------------------------------------------------------------------------

  set scan_domain_of [dict create]
  set scan_domain_size [dict create]
  foreach inst $scan_flops {
    set root [scan_clock_root [$inst findITerm CLK]]
    if { $root eq "" } {
      utl::error FLW 705 "No clock port found for [$inst getName]."
    }
    dict set scan_domain_of [$inst getName] $root
    dict incr scan_domain_size $root
  }
  set scan_main_domain [lindex [lsort -stride 2 -index 1 -integer -decreasing $scan_domain_size] 0]
  utl::info FLW 706 "Clock domains: $scan_domain_size"

  # A synchronizer's first stage is kept directly ahead of its second stage,
  # so it never ends a chain and its output reaches only that flop.
  set scan_second_of [dict create]
  set scan_second     [dict create]
  foreach inst $scan_flops {
    set name [$inst getName]
    if { ![regexp {\.capture(\\\[\d+\\\])?\$} $name] } {
      continue
    }
    set second ""
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
      set other [$load getInst]
      if { [[$load getMTerm] getName] eq "D" && [scan_is_flop $other] } {
        set second $other
      }
    }
    if { $second eq "" || [dict exists $scan_second [$second getName]] } {
      utl::error FLW 707 "No second stage found behind synchronizer $name."
    }
    dict set scan_second_of $name $second
    dict set scan_second [$second getName] 1
  }

  set scan_units_main  {}
  set scan_units_minor {}
  foreach inst $scan_flops {
    set name [$inst getName]
    if { [dict exists $scan_second $name] } {
      continue
    }
    set members [list $inst]
    if { [dict exists $scan_second_of $name] } {
      lappend members [dict get $scan_second_of $name]
    }
    lassign [$inst getLocation] x y
    set unit [list $x $y $members]
    if { [dict get $scan_domain_of $name] eq $scan_main_domain } {
      lappend scan_units_main $unit
    } else {
      lappend scan_units_minor $unit
    }
  }

  # ---------------------------------------------------------------------------
  # Chain lengths and the chains that start in the minor domains
  # ---------------------------------------------------------------------------

  set scan_total [llength $scan_flops]
  set scan_size {}
  for { set i 0 } { $i < $scan_chain_count } { incr i } {
    lappend scan_size [expr { ($i + 1) * $scan_total / $scan_chain_count - $i * $scan_total / $scan_chain_count }]
  }

  # The minor domains open the chain whose stripe lies over their centroid,
  # spilling into the next chains only if they outnumber one chain.
  set scan_minor_count 0
  set scan_minor_x 0
  foreach unit $scan_units_minor {
    incr scan_minor_count [scan_unit_size $unit]
    set scan_minor_x [expr { $scan_minor_x + [lindex $unit 0] * [scan_unit_size $unit] }]
  }
  set scan_host 0
  if { $scan_minor_count > 0 } {
    set scan_minor_x [expr { $scan_minor_x / $scan_minor_count }]
    set west_of 0
    foreach inst $scan_flops {
      if { [lindex [$inst getLocation] 0] < $scan_minor_x } {
        incr west_of
      }
    }
    set scan_host [expr { min($scan_chain_count - 1, $west_of * $scan_chain_count / $scan_total) }]
  }

  set scan_minor_walk {}
  foreach domain [dict keys $scan_domain_size] {
    if { $domain eq $scan_main_domain } {
      continue
    }
    set units {}
    foreach unit $scan_units_minor {
      if { [dict get $scan_domain_of [[lindex $unit 2 0] getName]] eq $domain } {
        lappend units $unit
      }
    }
    set scan_minor_walk [concat $scan_minor_walk [scan_serpentine $units $scan_band 1]]
  }

  set scan_order {}
  set scan_main_size {}
  set chain $scan_host
  for { set i 0 } { $i < $scan_chain_count } { incr i } {
    lappend scan_order {}
    lappend scan_main_size [lindex $scan_size $i]
  }
  foreach unit $scan_minor_walk {
    while { [lindex $scan_main_size $chain] < [scan_unit_size $unit] } {
      set chain [expr { ($chain + 1) % $scan_chain_count }]
    }
    lset scan_order $chain [concat [lindex $scan_order $chain] [lindex $unit 2]]
    lset scan_main_size $chain [expr { [lindex $scan_main_size $chain] - [scan_unit_size $unit] }]
  }

  # ---------------------------------------------------------------------------
  # Main domain in stripes, west to east
  # ---------------------------------------------------------------------------

  set scan_units_main [lsort -integer -index 0 $scan_units_main]
  set next 0
  set placed 0
  set target 0
  for { set i 0 } { $i < $scan_chain_count } { incr i } {
    incr target [lindex $scan_main_size $i]
    set stripe {}
    while { $next < [llength $scan_units_main] && ($placed < $target || $i == $scan_chain_count - 1) } {
      set unit [lindex $scan_units_main $next]
      lappend stripe $unit
      incr placed [scan_unit_size $unit]
      incr next
    }
    foreach unit [scan_stripe_walk $stripe $scan_band] {
      lset scan_order $i [concat [lindex $scan_order $i] [lindex $unit 2]]
    }
  }

  # ---------------------------------------------------------------------------
  # Scan enable
  # ---------------------------------------------------------------------------

  # Past the port's input buffer when the flow has put one there
  set scan_en_net [scan_port_net $scan_block scan_en]
  set loads [$scan_en_net getITerms]
  if { [llength $loads] == 1 && [scan_is_repeater [[lindex $loads 0] getInst]] } {
    set scan_en_net [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  foreach inst $scan_flops {
    [$inst findITerm SCE] connect $scan_en_net
  }

  # ---------------------------------------------------------------------------
  # Chains
  # ---------------------------------------------------------------------------

  set scan_latch_master [$scan_db findMaster sg13g2_dllrq_1]
  set scan_tie_master   [$scan_db findMaster sg13g2_tiehi]
  set scan_buf_master   [$scan_db findMaster sg13g2_buf_2]
  set scan_core         [$scan_block getCoreArea]
  set scan_lockups      0

  for { set i 0 } { $i < $scan_chain_count } { incr i } {
    set previous_net    [scan_port_net $scan_block "scan_in\[$i\]"]
    set previous_inst   ""
    set previous_domain ""
    foreach inst [lindex $scan_order $i] {
      set domain [dict get $scan_domain_of [$inst getName]]

      # Lockup latch, open while the launching clock is low, so that the
      # capturing domain's flop sees the bit half a cycle later
      if { $previous_inst ne "" && $domain ne $previous_domain } {
        lassign [$previous_inst getLocation] x y
        set latch [odb::dbInst_create $scan_block $scan_latch_master "scan_lockup_$scan_lockups"]
        set tie   [odb::dbInst_create $scan_block $scan_tie_master "scan_lockup_tie_$scan_lockups"]
        set tie_net   [odb::dbNet_create $scan_block "scan_lockup_high_$scan_lockups"]
        set latch_net [odb::dbNet_create $scan_block "scan_lockup_q_$scan_lockups"]
        foreach cell [list $latch $tie] {
          $cell setLocation $x $y
          $cell setPlacementStatus PLACED
        }
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm D] connect $previous_net
        [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
        [$latch findITerm Q] connect $latch_net
        set previous_net $latch_net
        incr scan_lockups
      }

      [$inst findITerm SCD] connect $previous_net
      set previous_net    [scan_output_net $scan_block [$inst findITerm Q]]
      set previous_inst   $inst
      set previous_domain $domain
    }

    # The tie cell that held the port low in the RTL gives way to a buffer
    set out_net [scan_port_net $scan_block "scan_out\[$i\]"]
    foreach iterm [$out_net getITerms] {
      if { [[$iterm getMTerm] getIoType] ne "OUTPUT" } {
        continue
      }
      set inst [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach pin [$inst getITerms] {
        if { [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "SIGNAL" } {
          set used 1
        }
      }
      if { !$used } {
        odb::dbInst_destroy $inst
      }
    }
    set port_box [[$scan_block findBTerm "scan_out\[$i\]"] getBBox]
    set x [expr { max([$scan_core xMin], min([$scan_core xMax], [$port_box xMin])) }]
    set y [expr { max([$scan_core yMin], min([$scan_core yMax], [$port_box yMin])) }]
    set buffer [odb::dbInst_create $scan_block $scan_buf_master "scan_out_buffer_$i"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm X] connect $out_net
  }

  global_connect
  utl::info FLW 708 "Stitched $scan_chain_count chains with $scan_lockups lockup latches\
    in [expr { ([clock milliseconds] - $scan_start) / 1000.0 }] s."
}

# -----------------------------------------------------------------------------
# Trace and chain file
# -----------------------------------------------------------------------------

# Every chain is traced back out of the database from its scan input, so the
# file holds what is wired, not what was planned.
set scan_seen [dict create]
set scan_lines {}
set scan_lengths {}
set scan_crossings 0
set scan_wire 0
for { set i 0 } { $i < $scan_chain_count } { incr i } {
  set net [scan_port_net $scan_block "scan_in\[$i\]"]
  set position 0
  set flops 0
  set previous_domain ""
  set previous_kind ""
  set last_name ""
  set last_xy ""
  while { 1 } {
    set next [scan_successors $net]
    if { [llength $next] != 1 } {
      utl::error FLW 709 "Chain $i has [llength $next] scan loads after element $position ([lmap n $next { lindex $n 0 }])."
    }
    lassign [lindex $next 0] kind item
    if { $kind eq "port" } {
      if { $item ne "scan_out\[$i\]" } {
        utl::error FLW 710 "Chain $i ends at $item."
      }
      if { $previous_kind eq "flop" && [regexp {\.capture(\\\[\d+\\\])?\$} $last_name] } {
        utl::error FLW 711 "Chain $i ends on synchronizer stage $last_name."
      }
      break
    }
    set name [$item getName]
    if { [dict exists $scan_seen $name] } {
      utl::error FLW 712 "Chain $i reaches $name a second time."
    }
    dict set scan_seen $name 1
    if { $kind eq "flop" } {
      set domain [scan_clock_root [$item findITerm CLK]]
      if { $previous_domain ne "" && $domain ne $previous_domain && $previous_kind ne "lockup" } {
        utl::error FLW 713 "Chain $i passes from $previous_domain to $domain at $name without a lockup latch."
      }
      set previous_domain $domain
      incr flops
    } else {
      if { [regexp {\.capture(\\\[\d+\\\])?\$} $last_name] } {
        utl::error FLW 718 "Synchronizer stage $last_name feeds lockup latch $name."
      }
      set domain [scan_clock_root [$item findITerm GATE_N]]
      if { $domain ne $previous_domain } {
        utl::error FLW 714 "Lockup latch $name is clocked by $domain, not by the launching $previous_domain."
      }
      incr scan_crossings
    }
    lassign [$item getLocation] x y
    if { $last_xy ne "" } {
      set scan_wire [expr { $scan_wire + abs($x - [lindex $last_xy 0]) + abs($y - [lindex $last_xy 1]) }]
    }
    set last_xy [list $x $y]
    lappend scan_lines [format "%d %5d %-6s %-5s %s" $i $position $kind $domain $name]
    set net [[$item findITerm Q] getNet]
    set previous_kind $kind
    set last_name $name
    incr position
  }
  lappend scan_lengths $flops
}

set scan_counted [llength [lmap line $scan_lines { expr { [lindex $line 2] eq "flop" ? 1 : [continue] } }]]
if { $scan_counted != [llength $scan_flops] } {
  utl::error FLW 715 "Chains hold $scan_counted of [llength $scan_flops] scan flops."
}

file mkdir [file dirname $scan_chain_file]
set channel [open $scan_chain_file w]
puts $channel "# chain position kind clock instance"
puts $channel [join $scan_lines "\n"]
close $channel

set scan_um [expr { $scan_wire / double([$scan_block getDbUnitsPerMicron]) }]
utl::info FLW 716 "Chain lengths $scan_lengths, $scan_crossings lockup latches,\
  [format %.1f [expr { $scan_um / 1000.0 }]] mm between elements, written to $scan_chain_file\
  after [expr { ([clock milliseconds] - $scan_start) / 1000.0 }] s."

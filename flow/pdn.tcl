# ============================================================================
# pdn.tcl
# Power grid of dpll_array
# ============================================================================
# Needs mfg_rules.tcl sourced and mfg_reserve_metal5_tracks run first. The
# flow runs pdngen after this file, and pdn_add_rail_stacks must follow it.

if {[info procs mfg_reserved_track_ys] eq ""} {
  utl::error FLW 910 "Source mfg_rules.tcl before pdn.tcl."
}

# ----------------------------------------------------------------------------
# Grid dimensions
# ----------------------------------------------------------------------------

set ::pdn_rail_width       0.44
set ::pdn_m5_width         1.00
set ::pdn_tm1_width        2.20
set ::pdn_tm1_pitch        75.60
set ::pdn_tm1_gap          5.00
set ::pdn_core_m5_groups   36
set ::pdn_sram_m5_groups   12
set ::pdn_sram_halo        2.0
set ::pdn_stack_cut_pitch  0.48
set ::pdn_max_jog          0.84

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Metal5 groups between reserved tracks
# ----------------------------------------------------------------------------

# Group g spans reserved tracks g and g+1. A strap or stack pad on Metal5 is
# centred on the group's middle track, the only position that keeps the Metal5
# spacing (0.24 um beside a wide wire) to a 0.20 um wire on both reserved tracks.
proc pdn_group_middles {} {
  set reserved [mfg_reserved_track_ys]
  set middles {}
  for {set g 0} {$g + 1 < [llength $reserved]} {incr g} {
    lappend middles [expr {([lindex $reserved $g] + [lindex $reserved [expr {$g + 1}]]) / 2}]
  }
  return $middles
}

proc pdn_nearest_groups {middles y} {
  set pitch [expr {[lindex $middles 1] - [lindex $middles 0]}]
  set position [expr {double($y - [lindex $middles 0]) / $pitch}]
  set low [expr {int(floor($position))}]
  set found {}
  foreach g [list $low [expr {$low + 1}]] {
    if {$g >= 0 && $g < [llength $middles]} {
      lappend found [list [expr {abs([lindex $middles $g] - $y)}] $g]
    }
  }
  set found [lsort -integer -index 0 $found]
  set best [lindex $found 0 0]
  set groups {}
  foreach item $found {
    if {[lindex $item 0] == $best} {
      lappend groups [lindex $item 1]
    }
  }
  return $groups
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middles [pdn_group_middles]

# Rails lie on row edges. A row in R0 has VSS at its bottom edge.
set rails {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$row getOrient] eq "R0"} {
    lappend rails [list [$box yMin] VSS] [list [$box yMax] VDD]
  } else {
    lappend rails [list [$box yMin] VDD] [list [$box yMax] VSS]
  }
}
set rails [lsort -unique -integer -index 0 $rails]

# Core straps: one pair every 36 groups (60.48 um), each on a group where a
# rail of its own net lands, so that no rail stack meets a strap of the other
# net. The rail pattern repeats every 9 groups (four rows), and 36 is a
# multiple of it.
set strap_group(VDD) ""
set strap_group(VSS) ""
foreach rail $rails {
  lassign $rail y net
  set groups [pdn_nearest_groups $middles $y]
  if {[llength $groups] == 1 && $strap_group($net) eq ""} {
    set strap_group($net) [lindex $groups 0]
  }
  if {$strap_group(VDD) ne "" && $strap_group(VSS) ne ""} {
    break
  }
}
if {$strap_group(VDD) eq "" || $strap_group(VSS) eq ""} {
  utl::error FLW 911 "No rail lands on a Metal5 group middle."
}
if {$strap_group(VDD) < $strap_group(VSS)} {
  set first VDD
  set second VSS
  set starts POWER
} else {
  set first VSS
  set second VDD
  set starts GROUND
}
set group_pitch [expr {[lindex $middles 1] - [lindex $middles 0]}]
set first_y [lindex $middles $strap_group($first)]
set second_y [lindex $middles $strap_group($second)]
set m5_width [expr {round($::pdn_m5_width * $dbu)}]
set core_m5_pitch [expr {$::pdn_core_m5_groups * $group_pitch}]
set core_m5_offset [expr {($first_y - [$core yMin]) % $core_m5_pitch}]
set core_m5_spacing [expr {$second_y - $first_y - $m5_width}]

# ----------------------------------------------------------------------------
# Reserved-track obstructions
# ----------------------------------------------------------------------------

# pdngen builds no Metal5 strap at all while the 0.20 um reserved-track
# obstructions are in place, although every strap clears them. They are taken
# out for pdngen and made again from the track grid by pdn_add_rail_stacks.
set ::pdn_reserved_removed 0
set die [$block getDieArea]
set reserved_height [expr {round($::mfg_reserved_width * $dbu)}]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $::mfg_reserved_layer
      && [$box getDY] == $reserved_height && [$box getDX] == [$die dx]} {
    odb::dbObstruction_destroy $obstruction
    incr ::pdn_reserved_removed
  }
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with $starts

add_pdn_stripe -grid core -layer Metal1 -width $::pdn_rail_width -followpins

add_pdn_stripe -grid core -layer Metal5 -width $::pdn_m5_width \
  -pitch [expr {$core_m5_pitch / double($dbu)}] \
  -spacing [expr {$core_m5_spacing / double($dbu)}] \
  -offset [expr {$core_m5_offset / double($dbu)}] \
  -starts_with $starts

# TopMetal1 pairs (VDD, VSS) every 75.6 um, centred on the core, so that no
# rail end lies more than half a pitch from a strap of its net
set core_width [expr {[$core dx] / double($dbu)}]
set tm1_pairs [expr {int(ceil($core_width / $::pdn_tm1_pitch))}]
set tm1_edge [expr {($core_width - ($tm1_pairs - 1) * $::pdn_tm1_pitch) / 2.0}]
set tm1_offset [expr {$tm1_edge - ($::pdn_tm1_width + $::pdn_tm1_gap) / 2.0}]
add_pdn_stripe -grid core -layer TopMetal1 -width $::pdn_tm1_width \
  -pitch $::pdn_tm1_pitch -spacing $::pdn_tm1_gap -offset $tm1_offset \
  -starts_with POWER -extend_to_boundary

add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# Straps cross the SRAM's upright Metal4 pins (VDD!, VDDARRAY!, VSS!) every
# 12 groups (20.16 um) a net. They keep the core's group pattern, so a core
# strap that runs over an SRAM meets one of its own net.
set sram_m5_pitch [expr {$::pdn_sram_m5_groups * $group_pitch}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master findMTerm VDDARRAY!] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  set grid sram_[regsub -all {[^A-Za-z0-9]+} $name _]
  set pattern [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name]
  set offset [expr {($first_y - [$box yMin]) % $sram_m5_pitch}]
  define_pdn_grid -macro -name $grid -instances [list $pattern] -voltage_domains CORE \
    -halo [list $::pdn_sram_halo $::pdn_sram_halo $::pdn_sram_halo $::pdn_sram_halo] \
    -starts_with $starts -grid_over_boundary
  add_pdn_stripe -grid $grid -layer Metal5 -width $::pdn_m5_width \
    -pitch [expr {$sram_m5_pitch / double($dbu)}] \
    -spacing [expr {$core_m5_spacing / double($dbu)}] \
    -offset [expr {$offset / double($dbu)}] \
    -starts_with $starts
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

# ----------------------------------------------------------------------------
# Rail to TopMetal1 stacks
# ----------------------------------------------------------------------------

# pdngen would stack Via1 to TopVia1 straight above each rail, which puts the
# Metal5 pad on or beside a reserved track at three rails in four. Each stack
# is built here instead: two-cut Via1 to Via3 on the rail, a Metal4 jog inside
# the TopMetal1 strap to the nearest group middle, then Via4 and TopVia1.
proc pdn_add_rail_stacks {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set middles [pdn_group_middles]
  set cut_half [expr {round($::pdn_stack_cut_pitch * $dbu / 2)}]
  set pad_x [expr {$cut_half + 145}]
  set pad_y 145
  set top_pad [expr {round(0.31 * $dbu)}]
  set max_jog [expr {round($::pdn_max_jog * $dbu)}]
  foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set layer($name) [$tech findLayer $name]
  }
  foreach name {Via1_XX Via2_XX Via3_XX Via4_XX TopVia1EWNS} {
    set via($name) [$tech findVia $name]
  }

  # Metal5 shapes of each net, to keep a pad off the other net's straps
  foreach net_name {VDD VSS} {
    set m5($net_name) {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $layer(Metal5)} {
          lappend m5($net_name) [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }

  set stacks 0
  set jogs 0
  foreach net_name {VDD VSS} {
    set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
    set net [$block findNet $net_name]
    set rails {}
    set straps {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          continue
        }
        set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        if {[$sbox getTechLayer] eq $layer(Metal1)} {
          lappend rails $box
        } elseif {[$sbox getTechLayer] eq $layer(TopMetal1)} {
          lappend straps $box
        }
      }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach rail $rails {
      lassign $rail rx0 ry0 rx1 ry1
      set y [expr {($ry0 + $ry1) / 2}]
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        set x [expr {($sx0 + $sx1) / 2}]
        if {$x - $pad_x < $rx0 || $x + $pad_x > $rx1 || $y < $sy0 || $y > $sy1} {
          continue
        }

        # landing: nearest group middle clear of the other net
        set landing ""
        set candidates {}
        foreach g [pdn_nearest_groups $middles $y] {
          lappend candidates [lindex $middles $g]
        }
        foreach g [pdn_nearest_groups $middles [expr {$y + $max_jog}]] {
          lappend candidates [lindex $middles $g]
        }
        foreach g [pdn_nearest_groups $middles [expr {$y - $max_jog}]] {
          lappend candidates [lindex $middles $g]
        }
        set ordered {}
        foreach m [lsort -unique -integer $candidates] {
          lappend ordered [list [expr {abs($m - $y)}] $m]
        }
        foreach item [lsort -integer -index 0 $ordered] {
          lassign $item distance m
          if {$distance > $max_jog} {
            break
          }
          set clear 1
          foreach shape $m5($other) {
            lassign $shape ox0 oy0 ox1 oy1
            if {$ox0 < $x + $pad_x && $ox1 > $x - $pad_x && $oy0 < $m + $top_pad && $oy1 > $m - $top_pad} {
              set clear 0
              break
            }
          }
          if {$clear} {
            set landing $m
            break
          }
        }
        if {$landing eq ""} {
          utl::error FLW 912 [format "No clear Metal5 landing for %s rail at (%.3f, %.3f)." \
            $net_name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }

        foreach dx [list -$cut_half $cut_half] {
          odb::dbSBox_create $swire $via(Via1_XX) [expr {$x + $dx}] $y STRIPE
          odb::dbSBox_create $swire $via(Via2_XX) [expr {$x + $dx}] $y STRIPE
          odb::dbSBox_create $swire $via(Via3_XX) [expr {$x + $dx}] $y STRIPE
          odb::dbSBox_create $swire $via(Via4_XX) [expr {$x + $dx}] $landing STRIPE
        }
        foreach name {Metal2 Metal3} {
          odb::dbSBox_create $swire $layer($name) [expr {$x - $pad_x}] [expr {$y - $pad_y}] \
            [expr {$x + $pad_x}] [expr {$y + $pad_y}] STRIPE
        }
        set low [expr {min($y, $landing) - $pad_y}]
        set high [expr {max($y, $landing) + $pad_y}]
        odb::dbSBox_create $swire $layer(Metal4) [expr {$x - $pad_x}] $low [expr {$x + $pad_x}] $high STRIPE
        odb::dbSBox_create $swire $layer(Metal5) [expr {$x - $pad_x}] [expr {$landing - $top_pad}] \
          [expr {$x + $pad_x}] [expr {$landing + $top_pad}] STRIPE
        # Where the pad lands on the net's own Metal5 strap, pdngen's via
        # array to TopMetal1 already stands there; a second TopVia1 would
        # overlap its cuts (TV1.a).
        set on_strap 0
        foreach shape $m5($net_name) {
          lassign $shape ox0 oy0 ox1 oy1
          if {$ox0 <= $x && $ox1 >= $x && $oy0 <= $landing && $oy1 >= $landing} {
            set on_strap 1
            break
          }
        }
        if {!$on_strap} {
          odb::dbSBox_create $swire $via(TopVia1EWNS) $x $landing STRIPE
        }
        incr stacks
        if {$landing != $y} {
          incr jogs
        }
      }
    }
  }
  utl::info FLW 913 "Rail stacks: $stacks, of which $jogs jog on Metal4."

  if {$::pdn_reserved_removed > 0} {
    mfg_reserve_metal5_tracks
    set ::pdn_reserved_removed 0
  }
  return $stacks
}

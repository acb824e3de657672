# =============================================================================
# trunk_ladder.tcl
# Via ladders that lift clock-trunk pins to Metal4
# =============================================================================

# The detailed router leaves a Metal1 pin by Metal2 and Metal3 jogs, which
# break the trunk rule outside the cell. For the detailed router each trunk
# cell is swapped to a copy of its master whose trunk pins lie on Metal4
# only, above a stack of Via1, Via2 and Via3 inside the cell, with Metal2 and
# Metal3 blocked over the stack. After routing the cells go back to their
# own masters and each stack is written into its net as wire, so the layout
# keeps the kit's cells and the router never joins a trunk below Metal4.

set ::ladder_rule        MFG_CLOCK_TRUNK
set ::ladder_pitch_x     0.48
set ::ladder_pitch_y     0.42
# patches of 0.20 x 0.76 um (0.152 um2) meet the 0.144 um2 minimum area
set ::ladder_patch_width 0.20
set ::ladder_patch_long  0.76
# Metal2/Metal3 patches stay half a spacing inside the cell, Metal4 half a
# double spacing, so that ladders of abutting cells keep the rules
set ::ladder_edge        0.105
set ::ladder_edge_trunk  0.21
# half the long side of the via pads, which a patch must cover
set ::ladder_pad_half    0.145
set ::ladder_m1_spacing  0.18
set ::ladder_block_reach 0.15
# a site up to one track beside a pin is joined to it on Metal1
set ::ladder_bridge_reach 0.48
# The trunk passes converged in 6 iterations on the route stage (R10c).
# Beside routed nets (an ECO round) the markers that only the other nets'
# pass can clear stay, and each stubborn-tile iteration took 9 minutes on 4
# threads against under 5 for iterations 0 to 3 together (R12 trial on R10d's
# first ECO round: 421, 141, 119, 78, then 49 from iteration 5 on), so the
# ECO rounds pass ROUTE_TRUNK_ITERATIONS 4.
set ::ladder_trunk_iterations 10
if {[info exists ::env(ROUTE_TRUNK_ITERATIONS)] && $::env(ROUTE_TRUNK_ITERATIONS) ne ""} {
  set ::ladder_trunk_iterations $::env(ROUTE_TRUNK_ITERATIONS)
}
set ::ladder_pdn_spacing {Metal2 0.21 Metal3 0.21 Metal4 0.42}
set ::ladder_vias        {Via1_XY Via1_YX}
set ::ladder_via2        Via2_YX
set ::ladder_via3        Via3_XY
# Libraries of ladder masters are numbered on from those that the database
# already holds from earlier sessions.
proc ladder_next_library {} {
  set last 0
  foreach lib [[ord::get_db] getLibs] {
    if {[regexp {^ladder_([0-9]+)$} [$lib getName] -> number]} {
      set last [expr {max($last, $number)}]
    }
  }
  if {![info exists ::ladder_library] || $::ladder_library < $last} {
    set ::ladder_library $last
  }
  incr ::ladder_library
}
set ::ladder_dir [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "."}]

proc ladder_dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# -----------------------------------------------------------------------------
# Trunk pins
# -----------------------------------------------------------------------------

proc ladder_trunk_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq $::ladder_rule} {
      lappend nets $net
    }
  }
  return $nets
}

# Via1 and Via3 positions in a net's wire, as {via1 {"x,y" 1 ...} via3 {...}}
proc ladder_via_points {net} {
  set points [dict create via1 {} via3 {}]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $points
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_TECH_VIA} {
      lassign [$decoder getPoint] x y
      switch -- [[[$decoder getTechVia] getBottomLayer] getName] {
        Metal1 { dict set points via1 "$x,$y" 1 }
        Metal3 { dict set points via3 "$x,$y" 1 }
      }
    }
  }
  return $points
}

# A pin holds a ladder where its net's wire has a Via1 and a Via3 on one of
# its sites.
proc ladder_has_stack {iterm points} {
  set inst [$iterm getInst]
  foreach site [ladder_sites [$inst getMaster] [$iterm getMTerm]] {
    lassign [ladder_place_point $inst [lindex $site 1] [lindex $site 2]] x y
    lassign [ladder_place_point $inst [lindex $site 1] [lindex $site 6]] ux uy
    if {[dict exists [dict get $points via1] "$x,$y"] && [dict exists [dict get $points via3] "$ux,$uy"]} {
      return 1
    }
  }
  return 0
}

# -----------------------------------------------------------------------------
# Ladder sites of a master pin
# -----------------------------------------------------------------------------

# Track crossings on the pin where a Via1 lands, with its Metal1 pad inside
# the pin or at least a spacing from every other Metal1 shape of the cell,
# and where the patches fit inside the cell. Master coordinates; the cell's
# origin lies on the track grid in every orientation, since the rows and
# sites are multiples of both pitches. A site is {distance x y via
# patch_sets}.
proc ladder_sites {master mterm} {
  set key "[$master getName]/[$mterm getName]"
  if {[info exists ::ladder_site_cache($key)]} {
    return $::ladder_site_cache($key)
  }
  set pitch_x [ladder_dbu $::ladder_pitch_x]
  set pitch_y [ladder_dbu $::ladder_pitch_y]
  set m1_spacing [ladder_dbu $::ladder_m1_spacing]
  set width [$master getWidth]
  set height [$master getHeight]
  set tech [ord::get_db_tech]

  set boxes [ladder_metal1_boxes [$mterm getMPins]]
  set others {}
  foreach other [$master getMTerms] {
    if {$other ne $mterm} {
      lappend others {*}[ladder_metal1_boxes [$other getMPins]]
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "Metal1"} {
      lappend others [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set sum_x 0
  set sum_y 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    incr sum_x [expr {($x0 + $x1) / 2}]
    incr sum_y [expr {($y0 + $y1) / 2}]
  }
  set centre_x [expr {double($sum_x) / max(1, [llength $boxes])}]
  set centre_y [expr {double($sum_y) / max(1, [llength $boxes])}]

  set sites {}
  set seen {}
  set reach [ladder_dbu $::ladder_bridge_reach]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set x [expr {int(ceil(double($x0 - $reach) / $pitch_x)) * $pitch_x}]} {$x <= $x1 + $reach} {incr x $pitch_x} {
      for {set y [expr {int(ceil(double($y0) / $pitch_y)) * $pitch_y}]} {$y <= $y1} {incr y $pitch_y} {
        if {"$x,$y" in $seen} {
          continue
        }
        foreach via_name $::ladder_vias {
          lassign [ladder_via_box [$tech findVia $via_name] Metal1] px0 py0 px1 py1
          set pad [list [expr {$x + $px0}] [expr {$y + $py0}] [expr {$x + $px1}] [expr {$y + $py1}]]
          if {[lindex $pad 0] < 0 || [lindex $pad 2] > $width} {
            continue
          }
          # a via beside the pin is joined to it by a Metal1 bridge as tall
          # as its pad
          set bridge ""
          set metal [list $pad]
          if {$x < $x0 || $x > $x1} {
            if {[lindex $pad 1] < $y0 || [lindex $pad 3] > $y1} {
              continue
            }
            set overlap [ladder_dbu 0.05]
            if {$x < $x0} {
              set bridge [list [lindex $pad 0] [lindex $pad 1] [expr {min($x0 + $overlap, $x1)}] [lindex $pad 3]]
            } else {
              set bridge [list [expr {max($x1 - $overlap, $x0)}] [lindex $pad 1] [lindex $pad 2] [lindex $pad 3]]
            }
            lappend metal $bridge
          }
          # Metal1 that leaves the pin keeps the spacing from the cell's
          # other shapes, and from the pin's own rectangles that it does not
          # touch (a notch otherwise)
          set legal 1
          if {$bridge ne "" || ![ladder_inside $pad $box]} {
            foreach shape $metal {
              foreach other $others {
                if {[ladder_gap $shape $other] < $m1_spacing} {
                  set legal 0
                  break
                }
              }
              foreach own $boxes {
                set gap [ladder_gap $shape $own]
                if {$gap > 0 && $gap < $m1_spacing} {
                  set legal 0
                }
              }
            }
          }
          if {$legal} {
            set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
            if {$bridge ne ""} {
              set distance [expr {$distance + 1e6}]
            } else {
              lappend seen "$x,$y"
            }
            # Via2 and Via3 straight over the Via1, or up to three tracks
            # along Metal2 from it, where the upper patches clear the grid
            foreach step {0 1 -1 2 -2 3 -3} {
              set upper [expr {$y + $step * $pitch_y}]
              set patches [ladder_patch_sets $x $upper $width $height $y]
              if {[llength $patches] > 0} {
                lappend sites [list [expr {$distance + abs($step) * 1e3}] $x $y $via_name $patches $bridge $upper]
              }
            }
            break
          }
        }
      }
    }
  }
  set sites [lsort -real -index 0 $sites]
  set ::ladder_site_cache($key) $sites
  return $sites
}

proc ladder_metal1_boxes {mpins} {
  set boxes {}
  foreach mpin $mpins {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "Metal1"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc ladder_inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}]
}

proc ladder_via_box {via layer_name} {
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq $layer_name} {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  utl::error FLW 960 "Via [$via getName] has no $layer_name shape."
}

# Patch rectangles of a ladder at (x, y) in master coordinates, by layer:
# Metal2 and Metal4 run up, Metal3 across, each centred on the vias or slid
# to one end of its pads (up_slide for Metal2 and Metal4, across_slide for
# Metal3: centre, low or high), then kept inside the cell while it still
# covers the pads. Empty where one cannot fit.
proc ladder_patches {x y width height {up_slide centre} {across_slide centre} {via1_y ""}} {
  set long [ladder_dbu $::ladder_patch_long]
  set half_width [ladder_dbu [expr {$::ladder_patch_width / 2}]]
  set pad [ladder_dbu $::ladder_pad_half]
  set patches {}
  foreach {layer edge across} [list Metal2 $::ladder_edge 0 Metal3 $::ladder_edge 1 Metal4 $::ladder_edge_trunk 0] {
    set edge [ladder_dbu $edge]
    if {$across} {
      set centre $x
      set limit $width
      set side $y
      set side_limit $height
      set slide $across_slide
    } else {
      set centre $y
      set limit $height
      set side $x
      set side_limit $width
      set slide $up_slide
    }
    if {$side - $half_width < $edge || $side + $half_width > $side_limit - $edge} {
      return ""
    }
    switch -- $slide {
      low     { set low [expr {$centre + $pad - $long}] }
      high    { set low [expr {$centre - $pad}] }
      default { set low [expr {$centre - $long / 2}] }
    }
    set low [expr {max($low, $edge)}]
    set low [expr {min($low, $limit - $edge - $long)}]
    if {$low < $edge || $low > $centre - $pad || $low + $long < $centre + $pad} {
      return ""
    }
    # Metal2 also reaches down or up to a Via1 off the stack
    set high [expr {$low + $long}]
    if {$layer eq "Metal2" && $via1_y ne "" && $via1_y != $y} {
      set low [expr {min($low, $via1_y - $pad)}]
      set high [expr {max($high, $via1_y + $pad)}]
      if {$low < $edge || $high > $limit - $edge} {
        return ""
      }
    }
    if {$across} {
      lappend patches $layer [list $low [expr {$y - $half_width}] $high [expr {$y + $half_width}]]
    } else {
      lappend patches $layer [list [expr {$x - $half_width}] $low [expr {$x + $half_width}] $high]
    }
  }
  return $patches
}

# Every distinct patch set of a ladder at (x, y), the centred one first
proc ladder_patch_sets {x y width height {via1_y ""}} {
  set sets {}
  foreach up {centre low high} {
    foreach across {centre low high} {
      set patches [ladder_patches $x $y $width $height $up $across $via1_y]
      if {$patches ne "" && $patches ni $sets} {
        lappend sets $patches
      }
    }
  }
  return $sets
}

# -----------------------------------------------------------------------------
# Power grid shapes near the ladders
# -----------------------------------------------------------------------------

set ::ladder_bucket_um 20.0

proc ladder_index_grid {} {
  array unset ::ladder_grid
  set bucket [ladder_dbu $::ladder_bucket_um]
  set layers [dict keys $::ladder_pdn_spacing]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          lassign [$sbox getViaXY] vx vy
          foreach box [$via getBoxes] {
            set name [[$box getTechLayer] getName]
            if {$name in $layers} {
              ladder_index_box $name [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
                [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}] $bucket
            }
          }
        } else {
          set name [[$sbox getTechLayer] getName]
          if {$name in $layers} {
            ladder_index_box $name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $bucket
          }
        }
      }
    }
  }
}

proc ladder_index_box {layer x0 y0 x1 y1 bucket} {
  for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
    for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
      lappend ::ladder_grid($layer,$bx,$by) [list $x0 $y0 $x1 $y1]
    }
  }
}

proc ladder_gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
  set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
  return [expr {hypot($dx, $dy)}]
}

proc ladder_clear_of_grid {patches} {
  set bucket [ladder_dbu $::ladder_bucket_um]
  foreach {layer rect} $patches {
    set spacing [ladder_dbu [dict get $::ladder_pdn_spacing $layer]]
    lassign $rect x0 y0 x1 y1
    for {set bx [expr {($x0 - $spacing) / $bucket}]} {$bx <= ($x1 + $spacing) / $bucket} {incr bx} {
      for {set by [expr {($y0 - $spacing) / $bucket}]} {$by <= ($y1 + $spacing) / $bucket} {incr by} {
        if {![info exists ::ladder_grid($layer,$bx,$by)]} {
          continue
        }
        foreach box $::ladder_grid($layer,$bx,$by) {
          if {[ladder_gap $rect $box] < $spacing} {
            return 0
          }
        }
      }
    }
  }
  return 1
}

# -----------------------------------------------------------------------------
# Placement transform
# -----------------------------------------------------------------------------

proc ladder_place_point {inst x y} {
  set master [$inst getMaster]
  lassign [$inst getLocation] origin_x origin_y
  switch -- [$inst getOrient] {
    R0    { return [list [expr {$origin_x + $x}] [expr {$origin_y + $y}]] }
    MX    { return [list [expr {$origin_x + $x}] [expr {$origin_y + [$master getHeight] - $y}]] }
    MY    { return [list [expr {$origin_x + [$master getWidth] - $x}] [expr {$origin_y + $y}]] }
    R180  { return [list [expr {$origin_x + [$master getWidth] - $x}] [expr {$origin_y + [$master getHeight] - $y}]] }
    default {
      utl::error FLW 961 "[$inst getName] has orientation [$inst getOrient]."
    }
  }
}

proc ladder_place_rect {inst rect} {
  lassign $rect x0 y0 x1 y1
  lassign [ladder_place_point $inst $x0 $y0] ax ay
  lassign [ladder_place_point $inst $x1 $y1] bx by
  return [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
}

proc ladder_place_patches {inst patches} {
  set placed {}
  foreach {layer rect} $patches {
    lappend placed $layer [ladder_place_rect $inst $rect]
  }
  return $placed
}

# -----------------------------------------------------------------------------
# Ladder masters
# -----------------------------------------------------------------------------

# A copy of the master with each listed pin on Metal4 at its site; the pin's
# Metal1 shapes and the Metal2/Metal3 patches become obstructions. The
# copies are read as a LEF library, since the timing network learns of
# masters only when their library is read.
proc ladder_master_name {master choice} {
  set name "[$master getName]_ladder"
  foreach pin [lsort [dict keys $choice]] {
    set site [dict get $choice $pin]
    append name "_${pin}_[lindex $site 1]_[lindex $site 2]_[lindex $site 7]_[lindex $site 5]"
  }
  return $name
}

proc ladder_lef_rect {layer x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "      LAYER %s ;\n        RECT %.3f %.3f %.3f %.3f ;\n" $layer \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}

# The neighbouring Metal4 tracks beside a ladder pin are blocked, so that no
# other net runs within the trunk's double spacing of it. The blocks reach
# far enough past the pin that a wire ending beyond them stays clear too.
proc ladder_side_blocks {master rect} {
  lassign $rect x0 y0 x1 y1
  set pitch [ladder_dbu $::ladder_pitch_x]
  set reach [ladder_dbu $::ladder_block_reach]
  set blocks {}
  foreach offset [list -$pitch $pitch] {
    set bx0 [expr {max(0, $x0 + $offset)}]
    set bx1 [expr {min([$master getWidth], $x1 + $offset)}]
    set by0 [expr {max(0, $y0 - $reach)}]
    set by1 [expr {min([$master getHeight], $y1 + $reach)}]
    if {$bx1 > $bx0} {
      lappend blocks [list $bx0 $by0 $bx1 $by1]
    }
  }
  return $blocks
}

proc ladder_lef_macro {master choice} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set name [ladder_master_name $master $choice]
  set text "MACRO $name\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n"
  append text [format "  SIZE %.3f BY %.3f ;\n" \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
  append text "  SYMMETRY X Y ;\n  SITE [[$master getSite] getName] ;\n"
  set obstructions ""
  foreach mterm [$master getMTerms] {
    set pin_name [$mterm getName]
    set direction [string map {INOUT "INOUT" OUTPUT "OUTPUT" INPUT "INPUT"} [$mterm getIoType]]
    append text "  PIN $pin_name\n    DIRECTION $direction ;\n    USE [$mterm getSigType] ;\n"
    if {[dict exists $choice $pin_name]} {
      lassign [dict get $choice $pin_name] distance x y via_name patches
      append text "    PORT\n" [ladder_lef_rect Metal4 {*}[dict get $patches Metal4]] "    END\n"
      foreach original [$mterm getMPins] {
        foreach box [$original getGeometry] {
          append obstructions [ladder_lef_rect [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      foreach layer {Metal2 Metal3} {
        append obstructions [ladder_lef_rect $layer {*}[dict get $patches $layer]]
      }
      set bridge [lindex [dict get $choice $pin_name] 6]
      if {$bridge ne ""} {
        append obstructions [ladder_lef_rect Metal1 {*}$bridge]
      }
      foreach rect [ladder_side_blocks $master [dict get $patches Metal4]] {
        append obstructions [ladder_lef_rect Metal4 {*}$rect]
      }
    } else {
      foreach original [$mterm getMPins] {
        append text "    PORT\n"
        foreach box [$original getGeometry] {
          append text [ladder_lef_rect [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        append text "    END\n"
      }
    }
    append text "  END $pin_name\n"
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL"} {
      append obstructions [ladder_lef_rect [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  append text "  OBS\n" $obstructions "  END\nEND $name\n\n"
  return $text
}

# The timing network compares the cells of a master swap, so every ladder
# master gets the Liberty cell of its own master, under its name, at each
# corner. The copies are read before their LEF, which binds them by name.
proc ladder_liberty_files {} {
  set files {}
  if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
    foreach corner $::env(CORNERS) {
      lappend files $corner $::env([string toupper $corner]_LIB_FILES)
    }
  } elseif {[info exists ::env(LIB_FILES)]} {
    lappend files "" $::env(LIB_FILES)
  }
  return $files
}

proc ladder_liberty_cell {text cell} {
  set start [string first "cell ($cell)" $text]
  if {$start < 0} {
    return ""
  }
  set depth 0
  set open [string first "\{" $text $start]
  for {set i $open} {$i < [string length $text]} {incr i} {
    set char [string index $text $i]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        return [string range $text $start $i]
      }
    }
  }
  utl::error FLW 964 "Liberty cell $cell is not closed."
}

proc ladder_read_liberty {names} {
  set db [ord::get_db]
  foreach {corner files} [ladder_liberty_files] {
    set cells ""
    set header ""
    foreach name $names {
      regexp {^(.*)_ladder_} $name -> base
      set found 0
      foreach file $files {
        if {![info exists ::ladder_liberty_text($file)]} {
          set handle [open $file]
          set ::ladder_liberty_text($file) [read $handle]
          close $handle
        }
        set library $::ladder_liberty_text($file)
        set cell [ladder_liberty_cell $library $base]
        if {$cell ne ""} {
          if {$header eq ""} {
            set first [string first "  cell (" $library]
            set header [string range $library 0 [expr {$first - 1}]]
            regsub {library\s*\(\s*[^)]*\)} $header "library (ladder_${::ladder_library}_$corner)" header
          }
          append cells "  " [string map [list "cell ($base)" "cell ($name)"] $cell] "\n"
          set found 1
          break
        }
      }
      if {!$found} {
        utl::error FLW 965 "No Liberty cell $base at corner $corner."
      }
    }
    set path [file join $::ladder_dir "ladder_${::ladder_library}_$corner.lib"]
    set handle [open $path w]
    puts $handle "$header$cells\}"
    close $handle
    if {$corner eq ""} {
      read_liberty $path
    } else {
      read_liberty -corner $corner $path
    }
  }
}

# -----------------------------------------------------------------------------
# Before and after detailed routing
# -----------------------------------------------------------------------------

# Every trunk pin without a ladder in its net's wire gets one. Returns the
# number of pins that had no legal site.
proc ladder_begin {} {
  ladder_index_grid
  set ::ladder_swapped {}
  set pins [dict create]
  # A trunk whose wire reaches a pin without a ladder (the router took it
  # up again beside the other nets, or a diode joined it) is routed anew:
  # its lifted pin would leave that wire on an obstruction.
  set kept 0
  set reopened 0
  foreach net [ladder_trunk_nets] {
    set via_points [ladder_via_points $net]
    set missing {}
    set held {}
    foreach iterm [$net getITerms] {
      if {[dict size [dict get $via_points via3]] > 0 && [ladder_has_stack $iterm $via_points]} {
        lappend held $iterm
      } else {
        lappend missing $iterm
      }
    }
    if {[llength $missing] > 0 && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      set missing [concat $missing $held]
      set held {}
      incr reopened
    }
    incr kept [llength $held]
    foreach iterm $missing {
      dict lappend pins [[$iterm getInst] getName] $iterm
    }
  }

  set failed 0
  set block [ord::get_db_block]
  set spacing [ladder_dbu 0.21]
  dict for {inst_name iterms} $pins {
    set inst [$block findInst $inst_name]
    set master [$inst getMaster]
    set choice {}
    set taken {}
    foreach iterm $iterms {
      set pin_name [[$iterm getMTerm] getName]
      set found 0
      foreach site [ladder_sites $master [$iterm getMTerm]] {
        set variant 0
        foreach patch_set [lindex $site 4] {
          set patches [ladder_place_patches $inst $patch_set]
          set clear [ladder_clear_of_grid $patches]
          foreach other $taken {
            foreach {layer rect} $patches {
              if {[ladder_gap $rect [dict get $other $layer]] < $spacing} {
                set clear 0
              }
            }
          }
          if {$clear} {
            dict set choice $pin_name [list {*}[lrange $site 0 3] $patch_set $variant [lindex $site 5] [lindex $site 6]]
            lappend taken $patches
            set found 1
            break
          }
          incr variant
        }
        if {$found} {
          break
        }
      }
      if {!$found} {
        incr failed
        set unladdered([[$iterm getNet] getName]) 1
        puts "ladder: no site for [$inst getName]/$pin_name ([$master getName])"
      }
    }
    if {[dict size $choice] > 0} {
      lappend ::ladder_swapped [list $inst $master $choice]
    }
  }

  # Trunks whose every pin has a ladder lose their Metal1 to Metal3 guides,
  # which the router would otherwise take for short cuts between the pins.
  set guided 0
  foreach net [ladder_trunk_nets] {
    if {[$net getWire] ne "NULL" || [info exists unladdered([$net getName])]} {
      continue
    }
    ladder_lift_guides $net
    incr guided
  }

  # ladder masters not read yet, as one LEF library, and a Liberty copy of
  # every ladder master that this session's timer lacks
  set db [ord::get_db]
  set macros [dict create]
  set timed [dict create]
  foreach entry $::ladder_swapped {
    lassign $entry inst master choice
    set name [ladder_master_name $master $choice]
    if {[$db findMaster $name] eq "NULL" && ![dict exists $macros $name]} {
      dict set macros $name [ladder_lef_macro $master $choice]
    }
    if {[get_lib_cells -quiet */$name] eq ""} {
      dict set timed $name 1
    }
  }
  if {[dict size $timed] > 0} {
    ladder_next_library
    ladder_read_liberty [dict keys $timed]
  }
  if {[dict size $macros] > 0} {
    ladder_next_library
    set path [file join $::ladder_dir "ladder_$::ladder_library.lef"]
    set handle [open $path w]
    puts $handle "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
    dict for {name text} $macros {
      puts -nonewline $handle $text
    }
    puts $handle "END LIBRARY"
    close $handle
    read_lef -library $path
  }
  foreach entry $::ladder_swapped {
    lassign $entry inst master choice
    $inst swapMaster [$db findMaster [ladder_master_name $master $choice]]
  }
  utl::info FLW 962 "Ladders on [llength $::ladder_swapped] trunk cells, $kept pins kept, $failed pins without a site, $reopened trunks routed anew, guides of $guided trunks on Metal4 and Metal5 only."
  return $failed
}

# Each Metal1 to Metal3 guide of the net moves to Metal4, where the pins now
# are; a pin's guide keeps its mark.
proc ladder_lift_guides {net} {
  set metal4 [[ord::get_db_tech] findLayer Metal4]
  set metal5 [[ord::get_db_tech] findLayer Metal5]
  set upper [dict create]
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] eq "Metal4"} {
      set box [$guide getBox]
      dict set upper "[$box xMin],[$box yMin],[$box xMax],[$box yMax]" $guide
    }
  }
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ni {Metal1 Metal2 Metal3}} {
      continue
    }
    set box [$guide getBox]
    set key "[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
    if {![dict exists $upper $key]} {
      set lifted [odb::dbGuide_create $net $metal4 $metal5 $box [$guide isCongested]]
      dict set upper $key $lifted
    }
    if {[$guide isConnectedToTerm]} {
      [dict get $upper $key] setIsConnectedToTerm 1
    }
    odb::dbGuide_destroy $guide
  }
}

# End points of a wire on Metal4: path points on Metal4 and Via4 places
proc ladder_wire_metal4_points {wire} {
  set points {}
  set layer ""
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
        || $op == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      if {$layer eq "Metal4"} {
        lappend points [lrange [$decoder getPoint] 0 1]
      }
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      if {$bottom eq "Metal4"} {
        lappend points [lrange [$decoder getPoint] 0 1]
      }
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
    }
  }
  return $points
}

# The points among them on a lifted pin, its Metal4 rectangle
proc ladder_metal4_ends {points box} {
  lassign $box x0 y0 x1 y1
  set ends {}
  foreach point $points {
    lassign $point x y
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 && $point ni $ends} {
      lappend ends $point
    }
  }
  return $ends
}

# Cells back to their own masters, and each ladder into its net's wire
proc ladder_end {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set metal1 [$tech findLayer Metal1]
  set metal4 [$tech findLayer Metal4]
  set stacks [dict create]
  foreach entry $::ladder_swapped {
    lassign $entry inst master choice
    $inst swapMaster $master
    dict for {pin_name site} $choice {
      lassign $site distance x y via_name patches variant bridge upper
      set net [[$inst findITerm $pin_name] getNet]
      if {$net eq "NULL"} {
        continue
      }
      lassign [ladder_place_point $inst $x $y] lx ly
      lassign [ladder_place_point $inst $x $upper] px py
      set offsets {}
      set rects [ladder_place_patches $inst $patches]
      if {$bridge ne ""} {
        lappend rects Metal1 [ladder_place_rect $inst $bridge]
      } else {
        lappend rects Metal1 ""
      }
      foreach {layer rect} $rects {
        if {$rect eq ""} {
          lappend offsets ""
          continue
        }
        lassign $rect x0 y0 x1 y1
        lappend offsets [list [expr {$x0 - $px}] [expr {$y0 - $py}] [expr {$x1 - $px}] [expr {$y1 - $py}]]
      }
      if {$bridge ne ""} {
        lassign [ladder_place_rect $inst $bridge] x0 y0 x1 y1
        lset offsets 3 [list [expr {$x0 - $lx}] [expr {$y0 - $ly}] [expr {$x1 - $lx}] [expr {$y1 - $ly}]]
      }
      dict lappend stacks [$net getName] [list $lx $ly $px $py $via_name $offsets]
    }
  }

  set unrouted 0
  dict for {net_name points} $stacks {
    set net [$block findNet $net_name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      incr unrouted
      continue
    }
    set ends [ladder_wire_metal4_points $wire]
    set scratch [odb::dbNet_create $block "ladder_scratch"]
    set extra [odb::dbWire_create $scratch]
    set encoder [odb::dbWireEncoder]
    $encoder begin $extra
    # The router's own checks join objects only where their end points
    # meet, not through patches: the bridge is drawn as wire from inside the
    # pin to the Via1, and Metal4 as wire from the Via3 to every end of the
    # router's wire on the lifted pin.
    foreach point $points {
      lassign $point lx ly x y via_name offsets
      lassign $offsets metal2_rect metal3_rect metal4_rect bridge_rect
      $encoder newPath $metal1 ROUTED
      if {$bridge_rect ne ""} {
        lassign $bridge_rect b0 b1 b2 b3
        set half [expr {[$metal1 getWidth] / 2}]
        if {abs($b2) > abs($b0)} {
          set far [expr {$lx + $b2 - $half}]
        } else {
          set far [expr {$lx + $b0 + $half}]
        }
        $encoder addPoint $far $ly
        $encoder addPoint $lx $ly
        $encoder addRect {*}$bridge_rect
      } else {
        $encoder addPoint $lx $ly
      }
      $encoder addTechVia [$tech findVia $via_name]
      if {$ly != $y} {
        $encoder addPoint $x $y
      }
      $encoder addRect {*}$metal2_rect
      $encoder addTechVia [$tech findVia $::ladder_via2]
      $encoder addRect {*}$metal3_rect
      $encoder addTechVia [$tech findVia $::ladder_via3]
      $encoder addRect {*}$metal4_rect
      lassign $metal4_rect m0 m1 m2 m3
      set pin_box [list [expr {$x + $m0}] [expr {$y + $m1}] [expr {$x + $m2}] [expr {$y + $m3}]]
      foreach end [ladder_metal4_ends $ends $pin_box] {
        lassign $end ex ey
        if {$ex == $x && $ey == $y} {
          continue
        }
        $encoder newPath $metal4 ROUTED
        $encoder addPoint $x $y
        if {$ey != $y} {
          $encoder addPoint $x $ey
        }
        if {$ex != $x} {
          $encoder addPoint $ex $ey
        }
      }
    }
    $encoder end
    $wire append $extra
    odb::dbWire_destroy $extra
    odb::dbNet_destroy $scratch
  }
  set ::ladder_swapped {}
  utl::info FLW 963 "Ladders written into [dict size $stacks] trunk nets, $unrouted nets unrouted."
  return $unrouted
}

# -----------------------------------------------------------------------------
# Two passes of the detailed router
# -----------------------------------------------------------------------------

# The router leaves its guides where a path there is cheaper, so a trunk
# routed with every other net still took Metal2 and Metal3 between its
# ladders (run R10b). The trunks are therefore routed first and alone, on
# Metal4 and Metal5 only, with the guides of every other net held back; the
# other nets follow with the trunks in place, in a session of their own,
# since the router keeps its first call's layer range and cells for later
# calls in a session (a second call here crawled at a tenth of its speed).
# With repair set, a session of its own checks the routed trunks again with
# the ladders in the nets and the cells back on their own masters: the
# router marks its wrong-way Metal4 jogs within the trunk spacing of the
# grid's via pads only then (26 trunks on R11's global route), and repairs
# them here on Metal4 and Metal5 rather than on Metal2 and Metal3 beside
# the other nets.
proc ladder_route_trunks {route_args signal_layers {repair 0}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set trunks [dict create]
  foreach net [ladder_trunk_nets] {
    dict set trunks [$net getName] 1
  }
  if {!$repair} {
    ladder_begin
  }

  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $trunks [$net getName]]} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend held [list $net [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm]]
      odb::dbGuide_destroy $guide
    }
  }
  utl::info FLW 966 "Trunks routed alone on $::mfg_trunk_range, [llength $held] guides of other nets held back."
  # Beside routed nets (an ECO round) the trunks alone can stall on a few
  # markers that only the other nets' pass can clear, so the pass is capped.
  set_routing_layers -signal $::mfg_trunk_range
  detailed_route {*}$route_args -droute_end_iter $::ladder_trunk_iterations
  if {!$repair} {
    ladder_end
  }
  set_routing_layers -signal $signal_layers

  foreach entry $held {
    lassign $entry net layer via_layer x0 y0 x1 y1 congested connected
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] \
      [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    if {$connected} {
      $guide setIsConnectedToTerm 1
    }
  }
}

# Every laddered trunk's wire is held FIXED for the passes that follow, so
# that the router, routing the other nets or a diode beside it, does not rip
# it up and route it again from the cells' Metal1 pins (122 shapes on R10e).
# The router reads a net's wire type from its first path: each wire gets a
# first path of type FIXED, 40 nm of Metal4 inside the Metal4 pad of one of
# its Via3s, which adds no shape.
proc ladder_fix_trunks {} {
  set block [ord::get_db_block]
  set metal4 [[ord::get_db_tech] findLayer Metal4]
  set fixed 0
  foreach net [ladder_trunk_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set via3 [dict keys [dict get [ladder_via_points $net] via3]]
    if {[llength $via3] == 0} {
      continue
    }
    lassign [split [lindex $via3 0] ","] x y
    set scratch [odb::dbNet_create $block "ladder_scratch"]
    set head [odb::dbWire_create $scratch]
    set encoder [odb::dbWireEncoder]
    $encoder begin $head
    $encoder newPath $metal4 FIXED
    $encoder addPoint $x $y
    $encoder addPoint $x [expr {$y + 40}]
    $encoder end
    $head append $wire
    odb::dbWire_destroy $wire
    set wire [odb::dbWire_create $net]
    $wire append $head
    odb::dbWire_destroy $head
    odb::dbNet_destroy $scratch
    incr fixed
  }
  utl::info FLW 967 "Wires of $fixed trunks held FIXED."
  return $fixed
}

# Routing blockages beside the trunks for the passes that route other nets
# (flow/trunk_guard.py writes them from the database that the pass reads),
# and their removal before the database is written.
proc ladder_guard_begin {path} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set ::ladder_guards {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[llength $line] != 5} {
      error "ladder_guard_begin: unparsed line in $path: $line"
    }
    lassign $line name x0 y0 x1 y1
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "ladder_guard_begin: no layer $name"
    }
    lappend ::ladder_guards [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
  }
  close $handle
  if {[llength $::ladder_guards] == 0} {
    error "ladder_guard_begin: $path lists no blockage"
  }
  utl::info FLW 968 "[llength $::ladder_guards] blockages keep other nets at double spacing from the trunks."
}

proc ladder_guard_end {} {
  foreach obstruction $::ladder_guards {
    odb::dbObstruction_destroy $obstruction
  }
  utl::info FLW 969 "[llength $::ladder_guards] trunk blockages removed."
  set ::ladder_guards {}
}

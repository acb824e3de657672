# =============================================================================
# bands.tcl
# Engine macros and pins by query
# =============================================================================

proc dbu { microns } {
  return [expr { round($microns * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Engine index of an instance, from the first bracketed index in the first
# scope of its name (engine[2].u_engine... gives 2), or -1 at the top level.
proc engine_of { name } {
  if { [regexp {^[^.]*?\[(\d+)\\?\]\.} $name -> engine] } {
    return $engine
  }
  return -1
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

proc place_engine_macro { master engine location } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master && [engine_of [$inst getName]] == $engine } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "bands: [llength $found] instances of $master in engine $engine, expected one"
  }
  set inst [lindex $found 0]
  lassign $location x y
  $inst setOrient R0
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts "bands: [$inst getName] at $x $y R0"
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Bits of one bus in index order.
proc bus_bits { bus } {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { $name eq $bus } {
      lappend bits [list 0 $name]
    } elseif { [regexp {^(\w+)\[(\d+)\]$} $name -> base index] && $base eq $bus } {
      lappend bits [list $index $name]
    }
  }
  if { $bits eq {} } {
    error "bands: no port matches $bus"
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

proc pin_on_edge { name side layer along } {
  lassign $::floorplan_pin_size width depth
  set die [[ord::get_db_block] getDieArea]
  set per_um [[ord::get_db_block] getDbUnitsPerMicron]
  set x0 [expr { [$die xMin] / double($per_um) }]
  set y0 [expr { [$die yMin] / double($per_um) }]
  set x1 [expr { [$die xMax] / double($per_um) }]
  switch $side {
    west  { set location [list $x0 $along]; set size [list $depth $width] }
    east  { set location [list $x1 $along]; set size [list $depth $width] }
    south { set location [list $along $y0]; set size [list $width $depth] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
    -force_to_die_boundary
}

# Lane e's bits of each bus, spread evenly over the band's span of the edge
# on the horizontal track grid.
proc place_lane_pins { side layer engine span buses } {
  set names {}
  foreach bus $buses {
    set bits [bus_bits $bus]
    set width [expr { [llength $bits] / $::floorplan_engines }]
    lappend names {*}[lrange $bits [expr { $width * $engine }] [expr { $width * ($engine + 1) - 1 }]]
  }
  lassign $span y0 y1
  set pitch [expr { floor(($y1 - $y0) / [llength $names] / 0.42) * 0.42 }]
  if { $pitch < 0.84 } {
    error "bands: $side edge of band $engine too short for [llength $names] pins"
  }
  set y [expr { ceil($y0 / 0.42) * 0.42 }]
  foreach name $names {
    pin_on_edge $name $side $layer $y
    set y [expr { $y + $pitch }]
  }
}

proc place_edge_pins { side layer start names } {
  set y [expr { ceil($start / 0.42) * 0.42 }]
  foreach name $names {
    pin_on_edge $name $side $layer $y
    set y [expr { $y + 0.84 }]
  }
}

# South edge: the clocks either side of the spine's centre line, the west
# group ending next to the first clock and the east group starting next to
# the second.
proc place_south_pins { center pitch layer clock_layer clocks west east } {
  set center [expr { round($center / 0.48) * 0.48 }]
  lassign $clocks west_clock east_clock
  pin_on_edge $west_clock south $clock_layer [expr { $center - 2 * $pitch }]
  pin_on_edge $east_clock south $clock_layer [expr { $center + 2 * $pitch }]

  set names {}
  foreach bus $west {
    lappend names {*}[bus_bits $bus]
  }
  set x [expr { $center - 4 * $pitch }]
  foreach name [lreverse $names] {
    pin_on_edge $name south $layer $x
    set x [expr { $x - $pitch }]
  }

  set x [expr { $center + 4 * $pitch }]
  foreach bus $east {
    foreach name [bus_bits $bus] {
      pin_on_edge $name south $layer $x
      set x [expr { $x + $pitch }]
    }
  }
}

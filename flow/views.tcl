# =============================================================================
# views.tcl
# Hand-off views of dpll_array from the final database
# =============================================================================

set step $::env(VIEWS_STEP)
set out  $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# -----------------------------------------------------------------------------
# Abstract and netlist
# -----------------------------------------------------------------------------

if {$step eq "abstract"} {
  source $::env(MFG_RULES)
  set reserved [mfg_reserved_track_ys]
  set metal5   [[ord::get_db_tech] findLayer $::mfg_reserved_layer]
  set grid_ys  [lsort -integer -unique [[$block findTrackGrid $metal5] getGridY]]
  set width    [$metal5 getWidth]
  set spacing  [$metal5 getSpacing]
  set digits   [expr {int(ceil(log10($dbu)))}]

  # Track facts for scripts/check_handoff_lef.py, read from the grid
  set facts [open $work/reserved_tracks.txt w]
  puts $facts [format "layer   %s" $::mfg_reserved_layer]
  puts $facts [format "pitch   %.*f" $digits [expr {([lindex $grid_ys 1] - [lindex $grid_ys 0]) / double($dbu)}]]
  puts $facts [format "first   %.*f" $digits [expr {[lindex $grid_ys 0] / double($dbu)}]]
  puts $facts [format "period  %d" $::mfg_reserved_period]
  puts $facts [format "width   %.*f" $digits $::mfg_reserved_width]
  close $facts

  # Netlists with every cell, and without fill, decap or any other cell
  # lacking signal pins
  write_verilog $out/dpll_array_physical.v
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
      }
      if {!$signals} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $out/dpll_array.v

  write_abstract_lef -bloat_occupied_layers $work/dpll_array_bloated.lef

  # The reserved-track obstructions belong to the chip, not to the block.
  # They are removed in this session only, so that the abstract of bare
  # shapes shows what the block itself draws on Metal5.
  set half [expr {round($::mfg_reserved_width * $dbu / 2.0)}]
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[[$box getTechLayer] getName] eq $::mfg_reserved_layer
        && [$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]
        && [$box yMax] - [$box yMin] == 2 * $half
        && [lsearch -exact -integer -sorted $reserved $centre] >= 0} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  if {$removed != [llength $reserved]} {
    utl::error FLW 911 "Found $removed reserved-track obstructions for [llength $reserved] reserved tracks."
  }
  write_abstract_lef -bloat_factor 0 $work/dpll_array_shapes.lef

  # Each reserved track is left open over its band and the minimum spacing
  # on either side. DESIGNRULEWIDTH makes the chip's router space its wires
  # from the 1.06 um strips as from a minimum-width wire, so a chip wire fits
  # exactly in the band. The block's own shapes keep their full spacing from
  # the band, which make views checks on the abstract of bare shapes.
  set open [expr {$half + $spacing}]
  set strips {}
  set low [$die yMin]
  foreach y $reserved {
    if {$y - $open > $low} { lappend strips [list $low [expr {$y - $open}]] }
    set low [expr {$y + $open}]
  }
  if {$low < [$die yMax]} { lappend strips [list $low [$die yMax]] }

  set x_min [format %.*f $digits [expr {[$die xMin] / double($dbu)}]]
  set x_max [format %.*f $digits [expr {[$die xMax] / double($dbu)}]]
  set metal5_obs [list [format "    LAYER %s DESIGNRULEWIDTH %.*f ;" \
    $::mfg_reserved_layer $digits [expr {$width / double($dbu)}]]]
  foreach strip $strips {
    lassign $strip y1 y2
    lappend metal5_obs [format "     RECT  %s %.*f %s %.*f ;" \
      $x_min $digits [expr {$y1 / double($dbu)}] $x_max $digits [expr {$y2 / double($dbu)}]]
  }

  # Hand-off LEF: the stock abstract with its Metal5 obstruction replaced
  set source [open $work/dpll_array_bloated.lef]
  set lines [split [read -nonewline $source] "\n"]
  close $source
  set handoff {}
  set section ""
  set replaced 0
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    set first [lindex $words 0]
    if {$section in {OBS cut} && $first eq "LAYER"} {
      set section [expr {[lindex $words 1] eq $::mfg_reserved_layer ? "cut" : "OBS"}]
      if {$section eq "cut"} {
        lappend handoff {*}$metal5_obs
        incr replaced
        continue
      }
    } elseif {$section eq "cut" && $first eq "RECT"} {
      continue
    } elseif {$section ne "" && $first eq "END"} {
      set section ""
    } elseif {$section eq "cut"} {
      utl::error FLW 912 "Unexpected line in the $::mfg_reserved_layer obstruction: $line"
    }
    if {$first eq "OBS"} { set section "OBS" }
    lappend handoff $line
  }
  if {$replaced != 1} {
    utl::error FLW 913 "The stock abstract has $replaced $::mfg_reserved_layer obstructions, not one."
  }
  set target [open $out/dpll_array.lef w]
  puts $target [join $handoff "\n"]
  close $target
  utl::info FLW 914 [format "Hand-off LEF: %d %s tracks open, %d obstruction strips." \
    [llength $reserved] $::mfg_reserved_layer [llength $strips]]
}

# -----------------------------------------------------------------------------
# Timing sessions
# -----------------------------------------------------------------------------

if {$step in {corner mode}} {
  foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
  }
  set spef $::env(VIEWS_SPEF)
}

# Liberty model of one corner, with its parasitics
if {$step eq "corner"} {
  set corner $::env(VIEWS_CORNER)
  set written $out/dpll_array_$corner.spef
  if {$spef ne ""} {
    read_spef $spef
    if {[file normalize $spef] ne [file normalize $written]} { file copy -force $spef $written }
  } elseif {$::env(VIEWS_ESTIMATE)} {
    # Development on an unrouted database only: placement estimates
    # stand in for extraction and are written as the SPEF.
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement -spef_file $written
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
    write_spef $written
    read_spef $written
  }

  # The model's constraints have no set_driving_cell, because
  # write_timing_model would add the clock port's driver to every arc.
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  report_clock_skew -setup
  write_timing_model -library_name dpll_array_$corner -cell_name dpll_array \
    $out/dpll_array_$corner.lib
}

# Mode constraints as timed on the built tree
if {$step eq "mode"} {
  set mode $::env(VIEWS_MODE)
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  report_worst_slack -max
  report_worst_slack -min
  write_sdc -no_timestamp $out/dpll_array_$mode.sdc
}

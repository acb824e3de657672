# =============================================================================
# rc_correlation.tcl
# Flow parasitic estimates and routed wire per net
# =============================================================================

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

foreach name {STEP ODB OUT FLOW_HOME PDK_ROOT} {
  if {![info exists env($name)] || $env($name) eq ""} {
    puts "rc_correlation: $name is not set"
    exit 2
  }
}
set step     $env(STEP)
set database [file normalize $env(ODB)]
set rc_file  [expr {[info exists env(RC)] ? $env(RC) : ""}]
set out      [file normalize $env(OUT)]
file mkdir [file dirname $out]

set_thread_count 4

# -----------------------------------------------------------------------------
# Libraries and design
# -----------------------------------------------------------------------------

# Both corners, named as the flow's CORNERS, so that a per-corner RC file
# reads as it does in the flow.
set stdcell_dir $env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir    $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

define_corners slow fast
read_liberty -corner slow $stdcell_dir/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $stdcell_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
  read_liberty -corner slow $sram_dir/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/${master}_fast_1p32V_m55C.lib
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Routed wire and vias
# -----------------------------------------------------------------------------

# Length on each layer, and for each cut layer the via count and the count
# weighted by one over the cuts of each via (parallel cuts), per net.
proc write_routed_wire {file_name} {
  global block dbu
  set routing {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
  set cuts    {Via1 Via2 Via3 Via4 TopVia1}
  set cut_count [dict create]
  set channel [open $file_name w]
  puts $channel [join [concat net type pins \
    [lmap layer $routing {string cat L_$layer}] \
    [lmap cut $cuts {string cat N_$cut}] \
    [lmap cut $cuts {string cat E_$cut}]] \t]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    array unset length
    array unset vias
    array unset weighted
    foreach layer $routing {
      set length($layer) 0.0
    }
    foreach cut $cuts {
      set vias($cut) 0
      set weighted($cut) 0.0
    }
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set via_name [$via getName]
          if {![dict exists $cut_count $via_name]} {
            set count 0
            set cut_layer ""
            foreach box [$via getBoxes] {
              set layer [$box getTechLayer]
              if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
                incr count
                set cut_layer [$layer getName]
              }
            }
            dict set cut_count $via_name [list $cut_layer [expr {max($count, 1)}]]
          }
          lassign [dict get $cut_count $via_name] cut_layer count
          incr vias($cut_layer)
          set weighted($cut_layer) [expr {$weighted($cut_layer) + 1.0 / $count}]
        } else {
          set layer_name [[$shape getTechLayer] getName]
          set length($layer_name) \
            [expr {$length($layer_name) + double([$shape getLength]) / $dbu}]
        }
      }
    }
    set row [list [$net getName] [$net getSigType] \
      [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]]
    foreach layer $routing {
      lappend row [format %.3f $length($layer)]
    }
    foreach cut $cuts {
      lappend row $vias($cut)
    }
    foreach cut $cuts {
      lappend row [format %.3f $weighted($cut)]
    }
    puts $channel [join $row \t]
  }
  close $channel
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

proc read_constraints {} {
  global env
  if {![info exists env(SDC)] || $env(SDC) eq ""} {
    puts "rc_correlation: SDC is not set"
    exit 2
  }
  # The SDC's port budgets count from the built tree only once this is set.
  set ::clock_tree_built 1
  source $env(SDC)
  set_operating_conditions -analysis_type on_chip_variation
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Unit estimates
# -----------------------------------------------------------------------------

# The estimate of a net is linear in the layer and via values, so one run
# with a unit value on one layer or cut (every other nearly zero) gives the
# wire and pin-stub length, or the via count, that the estimator sees there.
# Zero itself is not used because the estimator then takes the LEF's value.
set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set cut_layers     {Via1 Via2 Via3 Via4}
set tiny           1e-9

proc set_unit_rc {unit} {
  global routing_layers cut_layers tiny
  foreach layer $routing_layers {
    set value [expr {$layer eq $unit ? 1.0 : $tiny}]
    set_layer_rc -layer $layer -resistance $value -capacitance $value
  }
  foreach cut $cut_layers {
    set_layer_rc -via $cut -resistance [expr {$cut eq $unit ? 1.0 : $tiny}]
  }
}

# -----------------------------------------------------------------------------
# Steps
# -----------------------------------------------------------------------------

switch $step {
  routed {
    write_routed_wire $out.routed.tsv
  }
  basis {
    foreach unit [concat $routing_layers $cut_layers] {
      set_unit_rc $unit
      estimate_parasitics -global_routing -spef_file $out.unit_$unit.spef
    }
    # The clock value is twice the signal one, so that the ratio of a net's
    # capacitance to its resistance tells which of the two the estimator took.
    set_unit_rc none
    read_constraints
    set_wire_rc -signal -resistance 1.0 -capacitance 1.0
    set_wire_rc -clock -resistance 1.0 -capacitance 2.0
    estimate_parasitics -placement -spef_file $out.unit_steiner.spef
  }
  estimate {
    source $rc_file
    estimate_parasitics -global_routing -spef_file $out.global.spef
  }
  placement {
    # The clock wire value reaches only nets that the SDC makes clock nets.
    source $rc_file
    read_constraints
    estimate_parasitics -placement -spef_file $out.placement.spef
  }
  timing {
    if {![info exists env(PARASITICS)] || $env(PARASITICS) eq ""} {
      puts "rc_correlation: PARASITICS is not set"
      exit 2
    }
    source $rc_file
    read_constraints

    # PARASITICS is either "estimate" or a folder of sign-off SPEF files.
    if {$env(PARASITICS) eq "estimate"} {
      estimate_parasitics -global_routing
    } else {
      read_spef -corner slow $env(PARASITICS)/slow_1p08V_125C.spef
      read_spef -corner fast $env(PARASITICS)/fast_1p32V_m40C.spef
    }

    report_worst_slack -max
    report_tns -max
    # Every endpoint within 1 ns of failing at the slow corner, and the worst
    report_checks -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 1.0 -format end -digits 4 > $out.ends.rpt
    report_checks -path_delay max -scenes slow -group_path_count 8 -endpoint_path_count 1 \
      -fields {capacitance slew} -digits 4 > $out.worst.rpt

    # Paths to the named endpoints, each from its named start point
    if {[info exists env(PATHS)] && $env(PATHS) ne ""} {
      set channel [open $env(PATHS)]
      set pairs [split [string trim [read $channel]] \n]
      close $channel
      file delete $out.paths.rpt
      foreach pair $pairs {
        lassign [split $pair \t] from to
        set start [get_pins -quiet $from]
        if {$start eq ""} {
          set start [get_cells -quiet $from]
        }
        if {$start eq ""} {
          set start [get_ports $from]
        }
        set end [get_pins -quiet $to]
        if {$end eq ""} {
          set end [get_cells -quiet $to]
        }
        if {$end eq ""} {
          set end [get_ports $to]
        }
        report_checks -path_delay max -scenes slow -from $start -to $end \
          -fields {capacitance slew} -digits 4 >> $out.paths.rpt
      }
    }
  }
  default {
    puts "rc_correlation: STEP $step is none of routed, basis, estimate, placement, timing"
    exit 2
  }
}

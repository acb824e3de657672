# =============================================================================
# clock_skew.tcl
# Core clock skew and SRAM branch skew
# =============================================================================

set report_lines {}
set summary_lines {}
set failures 0

proc say {line} {
  global report_lines
  puts $line
  lappend report_lines $line
}

proc write_report {verdict} {
  global report_lines report_file
  lappend report_lines $verdict
  set channel [open $report_file w]
  puts $channel [join $report_lines \n]
  close $channel
  puts $verdict
}

# Every error ends the session with exit code 2 and an ERROR verdict.
proc stop {message} {
  write_report "skew: ERROR $message"
  exit 2
}

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

if {![info exists env(REPORT)] || $env(REPORT) eq ""} {
  puts "skew: ERROR REPORT is not set"
  exit 2
}
set report_file [file normalize $env(REPORT)]
file mkdir [file dirname $report_file]
file delete $report_file

foreach name {ODB CORNER MODE SDC FLOW_HOME PDK_ROOT} {
  if {![info exists env($name)] || $env($name) eq ""} {
    stop "$name is not set"
  }
}
set database [file normalize $env(ODB)]
set corner   $env(CORNER)
set mode     $env(MODE)
set sdc_file [file normalize $env(SDC)]
set spef_file [expr {[info exists env(SPEF)] ? $env(SPEF) : ""}]

# stdcell and SRAM views of each corner
set stdcell_view [dict create \
  slow sg13g2_stdcell_slow_1p08V_125C \
  fast sg13g2_stdcell_fast_1p32V_m40C \
  typ  sg13g2_stdcell_typ_1p20V_25C]
set sram_view [dict create \
  slow slow_1p08V_125C \
  fast fast_1p32V_m55C \
  typ  typ_1p20V_25C]
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

if {![dict exists $stdcell_view $corner]} {
  stop "CORNER $corner is none of slow, fast, typ"
}
set libraries [list $env(FLOW_HOME)/platforms/ihp-sg13g2/lib/[dict get $stdcell_view $corner].lib]
foreach master $sram_masters {
  lappend libraries $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_[dict get $sram_view $corner].lib
}

foreach file [list $database $sdc_file {*}$libraries] {
  if {![file isfile $file]} {
    stop "no file $file"
  }
}
if {$spef_file ne ""} {
  set spef_file [file normalize $spef_file]
  if {![file isfile $spef_file]} {
    stop "no file $spef_file"
  }
}

# -----------------------------------------------------------------------------
# Design and constraints
# -----------------------------------------------------------------------------

foreach library $libraries {
  read_liberty $library
}
read_db $database

# The SDC sources /opt/signoff/sdc.tcl, whose port budgets count from the
# built tree only once this is set.
set ::clock_tree_built 1
if {[catch {source $sdc_file} message]} {
  stop "$sdc_file: $message"
}
set_operating_conditions -analysis_type on_chip_variation

set clocks [all_clocks]
if {![llength $clocks]} {
  stop "$sdc_file creates no clock"
}
foreach clock $clocks {
  set_propagated_clock $clock
}

# Parasitics are loaded after the SDC, because the timer keeps the reduced
# net models of an arrival asked for in the SDC and a later load would not
# reach them.
if {$spef_file ne ""} {
  if {[catch {exec grep -m1 {^\*DIVIDER} $spef_file} divider_line]} {
    stop "$spef_file has no *DIVIDER line"
  }
  set spef_divider [lindex $divider_line 1]
  sta::set_path_divider $spef_divider
  read_spef $spef_file
  sta::set_path_divider /

  # A SPEF of an older layout leaves nets out. The tree's dummy loads drive
  # nothing, so only a driver with a load counts.
  sta::with_output_to_variable listing {report_parasitic_annotation -report_unannotated}
  set missing {}
  foreach line [split $listing \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    stop "$spef_file has no parasitics for [llength $missing] loaded nets, first the one driven by [lindex $missing 0]"
  }
  set parasitics "extracted ($spef_file)"
  set basis extracted
} else {
  source $env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate (setRC.tcl); every figure is an estimate"
  set basis estimate
}

sta::worst_slack_cmd max
sta::worst_slack_cmd min

# -----------------------------------------------------------------------------
# Sink arrivals
# -----------------------------------------------------------------------------

# The capture edge of a clock pin: the edge of its setup check, else the
# edge that launches its output
proc capture_edge {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex out_edge_iterator]
  set setup ""
  set launch ""
  set drives_clock 0
  while {[$edges has_next]} {
    set edge [$edges next]
    set role [$edge role]
    set from [[lindex [$edge timing_arcs] 0] from_edge_name]
    if {$role eq "setup"} {
      set setup $from
    } elseif {$role in {"Reg Clk to Q" "Latch En to Q" combinational}} {
      set launch $from
      if {[sta::is_clock [$edge to_pin]]} {
        set drives_clock 1
      }
    }
  }
  $edges finish
  if {$drives_clock} {
    return divider
  }
  return [expr {$setup ne "" ? $setup : $launch}]
}

# {clock {max seconds min seconds}} at the pin's edge, counted from the
# source edge of each clock; ideal records the clocks that reach it ideal
proc arrivals {pin edge} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {max min} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} {
        continue
      }
      if {$kind eq "ideal"} {
        dict set ::ideal_clocks $clock 1
      }
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
      if {[dict exists $found $clock $side]} {
        set time [tcl::mathfunc::$side $time [dict get $found $clock $side]]
      }
      dict set found $clock $side $time
    }
    $paths finish
  }
  return $found
}

set ideal_clocks {}
set late {}
set early {}
set unclocked {}
set sram_pins {}
set sram_instances {}
set register_count 0
set divider_count 0
foreach pin [sta::all_registers -clock_pins] {
  set instance [$pin instance]
  set master [[$instance cell] name]
  set edge [capture_edge $pin]
  if {$edge eq "divider"} {
    incr divider_count
    continue
  }
  if {$edge eq ""} {
    stop "[get_full_name $pin] has no capture edge"
  }
  set name [get_full_name $pin]
  if {[string match RM_IHPSG13_* $master]} {
    dict set sram_pins [get_full_name $instance] $name
    dict set sram_instances [get_full_name $instance] $instance
  } else {
    incr register_count
  }
  set times [arrivals $pin $edge]
  if {![dict size $times]} {
    lappend unclocked $name
  }
  dict for {clock sides} $times {
    if {[dict size $sides] != 2} {
      stop "$name has no [expr {[dict exists $sides max] ? "early" : "late"}] arrival of $clock"
    }
    dict set late $clock $name [dict get $sides max]
    dict set early $clock $name [dict get $sides min]
  }
}

if {[dict size $ideal_clocks]} {
  stop "clocks [dict keys $ideal_clocks] reach sinks as ideal clocks, so the tree is not timed"
}
set sram_count [llength [get_cells -quiet -hierarchical -filter "ref_name=~RM_IHPSG13_*"]]
if {![dict size $sram_pins]} {
  stop "no SRAM (RM_IHPSG13_*) with a clock pin"
}
if {[dict size $sram_pins] != $sram_count} {
  stop "[dict size $sram_pins] of $sram_count SRAMs have a register clock pin"
}
if {[llength $unclocked]} {
  stop "[llength $unclocked] sinks get no clock, first [lindex $unclocked 0]"
}

# -----------------------------------------------------------------------------
# Report head
# -----------------------------------------------------------------------------

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

say "Clock skew of [[ord::get_db_block] getName]"
say ""
say [format "%-12s %s" database $database]
say [format "%-12s %s (%s)" mode $mode $sdc_file]
say [format "%-12s %s (%s)" corner $corner [join [lmap library $libraries {file tail $library}] ", "]]
say [format "%-12s %s" parasitics $parasitics]
set gate_count [llength [get_cells -quiet -hierarchical -filter "ref_name=~sg13g2_slgcp*"]]
say [format "%-12s %d registers, %d SRAM clock pins" sinks $register_count [dict size $sram_pins]]
say [format "%-12s %d clock gates, %d registers that drive a clock" "no sinks" $gate_count $divider_count]
say ""

# -----------------------------------------------------------------------------
# Skew per clock
# -----------------------------------------------------------------------------

# {latest_pin latest_time earliest_pin earliest_time} of a {pin time} dict
proc extremes {times} {
  set ranked [lsort -real -stride 2 -index 1 $times]
  return [list {*}[lrange $ranked end-1 end] {*}[lrange $ranked 0 1]]
}

# Skew is the latest minus the earliest arrival of the capture edge over
# every sink of one clock, on the late side and on the early side apart, so
# the OCV spread between the two sides is not counted. The larger side is
# the figure.
set limit_core_ns 0.600

say "Core skew per clock, ns, limit $limit_core_ns"
say "(latest minus earliest capture-edge arrival over the clock's sinks, late and early sides apart, the larger counts)"
say ""
say [format "%-5s %-5s %6s %8s %8s %6s  %s" clock side sinks latest earliest skew "latest pin / earliest pin"]
foreach clock {clk pclk} {
  if {![dict exists $late $clock]} {
    stop "clock $clock reaches no sink"
  }
  set worst -1
  foreach side {late early} {
    set times [dict get [set $side] $clock]
    lassign [extremes $times] latest_pin latest earliest_pin earliest
    set skew [expr {$latest - $earliest}]
    say [format "%-5s %-5s %6d %8s %8s %6s  %s / %s" $clock $side [dict size $times] \
      [ns $latest] [ns $earliest] [ns $skew] $latest_pin $earliest_pin]
    set worst [expr {max($worst, $skew)}]
  }
  set verdict [expr {[ns $worst] <= $limit_core_ns ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  lappend summary_lines "skew $clock $mode $corner [ns $worst] limit $limit_core_ns $verdict $basis"
}
say ""

# -----------------------------------------------------------------------------
# SRAM branches
# -----------------------------------------------------------------------------

# Register data pins that an SRAM's read data reaches through buffers and
# inverters, found on the timing graph so hold buffers are passed too
proc capture_pins {instance} {
  set found {}
  set seen {}
  set frontier [get_pins -of_objects $instance -filter "lib_pin_name=~A_DOUT*"]
  while {[llength $frontier]} {
    set next {}
    foreach pin $frontier {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $load]
        set library_cell [sta::find_liberty_cell [get_property $cell ref_name]]
        if {[is_setup_pin $load]} {
          lappend found $load
        } elseif {$library_cell ne "" && ([$library_cell is_buffer] || [$library_cell is_inverter])} {
          if {![dict exists $seen [get_full_name $cell]]} {
            dict set seen [get_full_name $cell] 1
            lappend next {*}[get_pins -of_objects $cell -filter "direction==output"]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

proc is_setup_pin {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex in_edge_iterator]
  set found 0
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "setup"} {
      set found 1
    }
  }
  $edges finish
  return $found
}

# The clock pin of the register that owns a data pin
proc register_clock_pin {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex in_edge_iterator]
  set clock_pin ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "setup"} {
      set clock_pin [get_full_name [$edge from_pin]]
    }
  }
  $edges finish
  return $clock_pin
}

set limit_sram_ns 0.200

say "SRAM clock pin against its capture flops, ns, limit $limit_sram_ns"
say "(largest flop minus SRAM clock pin arrival on one side, flops on the read data through buffers and inverters)"
say ""
say [format "%-42s %-5s %5s %8s %8s %7s  %s" instance clock flops sram flop skew "worst flop"]
dict for {instance clock_pin} $sram_pins {
  set sram_clock ""
  foreach clock [dict keys $late] {
    if {[dict exists $late $clock $clock_pin]} {
      set sram_clock $clock
    }
  }
  set flops [lsort -unique [lmap pin [capture_pins [dict get $sram_instances $instance]] {register_clock_pin $pin}]]
  if {![llength $flops]} {
    stop "$instance: no register captures its read data"
  }
  set worst -1
  set worst_line ""
  foreach flop $flops {
    if {![dict exists $late $sram_clock $flop]} {
      stop "$instance: capture flop $flop is not on $sram_clock"
    }
    foreach side {late early} {
      set difference [expr {[dict get [set $side] $sram_clock $flop] - [dict get [set $side] $sram_clock $clock_pin]}]
      if {abs($difference) > $worst} {
        set worst [expr {abs($difference)}]
        set worst_line [format "%-42s %-5s %5d %8s %8s %7s  %s (%s)" $instance $sram_clock [llength $flops] \
          [ns [dict get [set $side] $sram_clock $clock_pin]] [ns [dict get [set $side] $sram_clock $flop]] \
          [ns $difference] $flop $side]
      }
    }
  }
  say $worst_line
  set verdict [expr {[ns $worst] <= $limit_sram_ns ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  lappend summary_lines "sram_skew $instance $mode $corner [ns $worst] limit $limit_sram_ns $verdict $basis"
}
say ""

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

foreach line $summary_lines {
  say $line
}
if {$failures} {
  write_report "skew: FAIL"
  exit 1
}
write_report "skew: PASS"

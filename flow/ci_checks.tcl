# =============================================================================
# ci_checks.tcl
# Constraint, macro and supply checks on the placed design
# =============================================================================

read_db $::env(PLACED_ODB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

set ::failures 0
proc ci_fail { message } {
  puts "FAIL: $message"
  incr ::failures
}

set block [ord::get_db_block]
set per_um [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Every object query of the SDC must find something. The queries are wrapped
# for the read, so a pattern that matches nothing fails here rather than
# leaving a constraint silently unapplied.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ci_$command
  proc $command { args } [string map [list COMMAND $command] {
    set found [ci_COMMAND {*}$args]
    if { $found eq {} } {
      ci_fail "COMMAND $args matches nothing"
    }
    return $found
  }]
}

if { [info exists ::env(SDC_FILE)] } {
  puts "ci: constraints $::env(SDC_FILE)"
  read_sdc $::env(SDC_FILE)

  set report [file join [file dirname $::env(PLACED_ODB)] ci_check_setup.txt]
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
    -loops -generated_clocks > $report
  set handle [open $report]
  set text [string trim [read $handle]]
  close $handle
  if { $text ne "" } {
    puts $text
    ci_fail "check_setup reports problems with $::env(SDC_FILE)"
  }
  exit [expr { $::failures > 0 }]
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set grid [expr { round([[ord::get_db_tech] getManufacturingGrid]) }]

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
if { $macros eq {} } {
  ci_fail "no macros in the design"
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    ci_fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    ci_fail "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if { $x % $grid || $y % $grid } {
    ci_fail "$name is off the manufacturing grid"
  }
  if { ($x - [$core xMin]) % $site_width || ($y - [$core yMin]) % $row_height } {
    ci_fail "$name is off the site and row grid"
  }
  foreach other $macros {
    if { $other eq $inst || [string compare [$other getName] $name] < 0 } {
      continue
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      ci_fail "$name overlaps [$other getName]"
    }
  }
}
puts "ci: [llength $macros] macros checked"

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      if { $unconnected < 20 } {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] has no $type net"
      }
      incr unconnected
    }
  }
}
if { $unconnected > 0 } {
  ci_fail "$unconnected supply pins without a supply net"
}

foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  if { [catch { check_power_grid -net [$net getName] -floorplanning } message] } {
    ci_fail "power grid of [$net getName]: $message"
  }
}

puts "ci: [expr { $::failures ? "FAILED, $::failures problems" : "passed" }]"
exit [expr { $::failures > 0 }]

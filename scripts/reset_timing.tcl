# =============================================================================
# reset_timing.tcl
# Core reset assertion timed through the clear arcs
# =============================================================================

# Static timing leaves clear-to-output arcs out, so the paths by which the
# synchronized core reset clears the registers that form the SRAM ports, and
# reaches the registers that a core reset keeps, are not timed in sign-off.
# This session enables those arcs and checks hold at the edge where the core
# enters reset: no SRAM input and no kept register may change inside its hold
# window at that edge, and every SRAM enable must read 0 while the reset is
# low. Setup to the SRAMs is printed for reference only, because the enables
# are low at the next edge through a path that sign-off times. The APB
# outputs, which the APB reset still clears through the clear arcs, must meet
# their output budget on that path.

set report_lines {}

proc say {line} {
  global report_lines
  puts $line
  lappend report_lines $line
}

proc finish {verdict code} {
  global report_lines report_file
  lappend report_lines $verdict
  set channel [open $report_file w]
  puts $channel [join $report_lines \n]
  close $channel
  puts $verdict
  exit $code
}

proc stop {message} {
  finish "reset_timing: ERROR $message" 2
}

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

if {![info exists env(REPORT)] || $env(REPORT) eq ""} {
  puts "reset_timing: ERROR REPORT is not set"
  exit 2
}
set report_file [file normalize $env(REPORT)]
file mkdir [file dirname $report_file]
file delete $report_file

foreach name {ODB CORNER SDC FLOW_HOME PDK_ROOT} {
  if {![info exists env($name)] || $env($name) eq ""} {
    stop "$name is not set"
  }
}
set corner $env(CORNER)
set margin [expr {[info exists env(MARGIN)] && $env(MARGIN) ne "" ? $env(MARGIN) : 0.0}]

set stdcell_view [dict create \
  slow sg13g2_stdcell_slow_1p08V_125C \
  fast sg13g2_stdcell_fast_1p32V_m40C]
set sram_view [dict create \
  slow slow_1p08V_125C \
  fast fast_1p32V_m55C]
if {![dict exists $stdcell_view $corner]} {
  stop "CORNER $corner is neither slow nor fast"
}
set libraries [list $env(FLOW_HOME)/platforms/ihp-sg13g2/lib/[dict get $stdcell_view $corner].lib]
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  lappend libraries $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_[dict get $sram_view $corner].lib
}
set spef_file [expr {[info exists env(SPEF)] ? $env(SPEF) : ""}]
foreach file [list $env(ODB) $env(SDC) {*}$libraries {*}$spef_file] {
  if {![file isfile $file]} {
    stop "no file $file"
  }
}

# -----------------------------------------------------------------------------
# Design, constraints and parasitics
# -----------------------------------------------------------------------------

foreach library $libraries {
  read_liberty $library
}
read_db $env(ODB)

# The SDC sources /opt/signoff/sdc.tcl, whose port budgets count from the
# built tree only once this is set.
set ::clock_tree_built 1
if {[catch {source $env(SDC)} message]} {
  stop "$env(SDC): $message"
}
set_operating_conditions -analysis_type on_chip_variation
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# Without a SPEF every figure is a placement estimate and says so
if {$spef_file ne ""} {
  if {[catch {exec grep -m1 {^\*DIVIDER} $spef_file} divider_line]} {
    stop "$spef_file has no *DIVIDER line"
  }
  sta::set_path_divider [lindex $divider_line 1]
  read_spef $spef_file
  sta::set_path_divider /
  set basis extracted
} else {
  source $env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set basis estimate
}

sta::set_preset_clr_arcs_enabled 1

# -----------------------------------------------------------------------------
# Start and end points
# -----------------------------------------------------------------------------

# The synchronizer's second stage drives the core clears through the
# test-mode multiplexer
set sources {}
foreach cell [get_cells -quiet -hierarchical u_core_reset.u_sync.*] {
  set name [get_full_name $cell]
  if {[string match *capture* $name] || ![llength [get_pins -quiet $name/Q]]} {
    continue
  }
  lappend sources [get_pins $name/Q]
}
if {[llength $sources] != 1} {
  stop "expected one second stage in u_core_reset.u_sync, found [llength $sources]"
}
set source [lindex $sources 0]
say "source [get_full_name $source]"

set groups [dict create]
foreach cell [get_cells -quiet -hierarchical -filter "ref_name=~RM_IHPSG13_*"] {
  set pins {}
  foreach pin [get_pins -quiet [get_full_name $cell]/A_*] {
    set port [get_property $pin lib_pin_name]
    if {[get_property $pin direction] eq "input" && ![string match A_BIST* $port] \
          && ![string match A_BM* $port] && $port ni {A_CLK A_DLY}} {
      lappend pins $pin
    }
  }
  dict set groups [get_full_name $cell] $pins
}
set sram_count [dict size $groups]
if {$sram_count == 0} {
  stop "no SRAM macro found"
}

set kept {}
foreach cell [get_cells -quiet -hierarchical {*u_regs.write_stage* *u_regs.read_latch*}] {
  foreach pin [get_pins -quiet [get_full_name $cell]/*] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "CLK"} {
      lappend kept $pin
    }
  }
}
if {![llength $kept]} {
  stop "no write stage or read latch register found"
}
dict set groups kept_registers $kept

# -----------------------------------------------------------------------------
# Hold through the clear arcs
# -----------------------------------------------------------------------------

set failures 0
set timed 0
dict for {group pins} $groups {
  if {![llength $pins]} {
    stop "$group has no input pins"
  }
  # Each search frees the path ends of the one before, so read them at once
  set hold [find_timing_paths -from $source -to $pins -path_delay min -group_path_count 1]
  if {![llength $hold]} {
    stop "no path from [get_full_name $source] to $group"
  }
  set hold_slack [expr {[[lindex $hold 0] slack] * 1e9}]
  set endpoint [get_full_name [[[lindex $hold 0] vertex] pin]]
  set setup [find_timing_paths -from $source -to $pins -path_delay max -group_path_count 1]
  if {![llength $setup]} {
    stop "no path from [get_full_name $source] to $group"
  }
  set setup_slack [expr {[[lindex $setup 0] slack] * 1e9}]
  set verdict [expr {$hold_slack >= $margin ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  incr timed
  say [format "reset_hold %s %s %.3f margin %.3f %s setup %.3f %s endpoint %s" \
    $corner $group $hold_slack $margin $verdict $setup_slack $basis $endpoint]
}

# The APB slave's registers still clear through the clear arcs, just after
# the edge at which it enters reset, so its output budget must hold on that
# path as on any other.
set apb_sources {}
foreach cell [get_cells -quiet -hierarchical u_apb_reset.u_sync.*] {
  set name [get_full_name $cell]
  if {![string match *capture* $name] && [llength [get_pins -quiet $name/Q]]} {
    lappend apb_sources [get_pins $name/Q]
  }
}
if {[llength $apb_sources] != 1} {
  stop "expected one second stage in u_apb_reset.u_sync, found [llength $apb_sources]"
}
set apb_outputs [get_ports -quiet {apb_prdata* apb_pready apb_pslverr}]
if {[llength $apb_outputs] != 34} {
  stop "expected 34 APB output ports, found [llength $apb_outputs]"
}
set setup [find_timing_paths -from [lindex $apb_sources 0] -to $apb_outputs -path_delay max -group_path_count 1]
if {![llength $setup]} {
  stop "no path from [get_full_name [lindex $apb_sources 0]] to the APB outputs"
}
set setup_slack [expr {[[lindex $setup 0] slack] * 1e9}]
set endpoint [get_full_name [[[lindex $setup 0] vertex] pin]]
set verdict [expr {$setup_slack >= $margin ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
  incr failures
}
say [format "reset_outputs %s apb_outputs setup %.3f margin %.3f %s %s endpoint %s" \
  $corner $setup_slack $margin $verdict $basis $endpoint]

# With the synchronized reset held low, every macro enable must read 0, so
# the enable at the edge after the entry edge does not depend on the paths
# through the clear arcs, whose setup is only printed above.
set_case_analysis 0 $source
foreach cell [get_cells -quiet -hierarchical -filter "ref_name=~RM_IHPSG13_*"] {
  set pin [get_pins [get_full_name $cell]/A_MEN]
  set value [sta::pin_sim_logic_value $pin]
  set verdict [expr {$value eq "0" ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  say "reset_enable $corner [get_full_name $pin] $value $verdict"
}
unset_case_analysis $source

if {$timed != $sram_count + 1} {
  stop "timed $timed groups of [expr {$sram_count + 1}]"
}
if {$failures} {
  finish "reset_timing: FAIL ($failures items)" 1
}
finish "reset_timing: PASS" 0

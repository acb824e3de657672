# =============================================================================
# trunk_reopen.tcl
# Reopens trunks left with markers that only trunks can clear
# =============================================================================

# Runs on ROUTE_OUT after an ECO round's trunk repair. The trunks are held
# fixed from then on, so a marker between two trunks, or between a trunk and
# an obstruction, stays to the end: the passes that follow can move only the
# other nets, and the router no longer reports it. Every trunk in such a
# marker loses its wire, so that the next trunk pass routes it again with
# its ladders. The nets are written to ${stem}_trunk_markers.txt, one a
# line, and an empty file means none was found.

source $::env(SCRIPTS_DIR)/util.tcl
set stem [file rootname $::env(ROUTE_OUT)]
read_db $::env(RESULTS_DIR)/$::env(ROUTE_OUT)
source $::env(FLOW_HOOKS)/trunk_ladder.tcl

set block [ord::get_db_block]
set trunks [dict create]
foreach net [ladder_trunk_nets] {
  dict set trunks [$net getName] 1
}

# Router check of the whole block
set report $::env(REPORTS_DIR)/${stem}_trunk_check.rpt
file delete $report
drt::check_drc -output_file $report

# Markers whose sources are trunks and obstructions only
set opened [dict create]
set markers 0
if {[file exists $report]} {
  set handle [open $report]
  set sources {}
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      set sources {}
    } elseif {[string match "srcs:*" $line]} {
      set sources [lrange [split [regsub -all {\s+} [string range $line 5 end] " "] " "] 0 end]
    } elseif {[string match "bbox*" $line]} {
      set nets {}
      set other 0
      foreach source $sources {
        if {$source eq ""} {
          continue
        }
        if {[string match "net:*" $source]} {
          set name [string range $source 4 end]
          if {[dict exists $trunks $name]} {
            lappend nets $name
          } elseif {[$block findNet $name] eq "NULL"} {
            error "trunk_reopen: marker names an unknown net $name: $line"
          } elseif {![[$block findNet $name] isSpecial]} {
            set other 1
          }
        } elseif {![string match "obstruction:*" $source] && ![string match "inst:*" $source]} {
          error "trunk_reopen: unparsed source $source in $report"
        }
      }
      if {[llength $nets] > 0 && !$other} {
        incr markers
        foreach name $nets {
          dict set opened $name 1
        }
        puts "trunk_reopen: $sources $line"
      }
    } elseif {$line ne ""} {
      error "trunk_reopen: unparsed line in $report: $line"
    }
  }
  close $handle
}

set handle [open $::env(RESULTS_DIR)/${stem}_trunk_markers.txt w]
foreach name [dict keys $opened] {
  puts $handle $name
}
close $handle
utl::info FLW 970 "$markers markers only trunks can clear, [dict size $opened] trunks reopened."
if {[dict size $opened] == 0} {
  exit
}

# Each opened trunk needs its guides for the pass that routes it again.
foreach name [dict keys $opened] {
  set net [$block findNet $name]
  if {[llength [$net getGuides]] == 0} {
    error "trunk_reopen: trunk $name has no guides"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_db $::env(RESULTS_DIR)/$::env(ROUTE_OUT)

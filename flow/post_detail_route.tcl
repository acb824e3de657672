# =============================================================================
# post_detail_route.tcl
# Antenna repair with the fill taken out, then the fill again
# =============================================================================

# The fill placed ahead of the router leaves no site for a diode, so the
# stock repair after routing fails in legalization (DPL-0036). The fill is
# removed around the repair and placed again once the diodes are routed.
remove_fillers
# repair_antennas reports success whether or not it found a violation, so
# each round starts from the checker's count.
for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {incr round} {
  if {[check_antennas] == 0} {
    break
  }
  repair_antennas
  detailed_route {*}$::all_args
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

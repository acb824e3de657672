# ============================================================================
# mfg_negative.tcl
# Plants one rule break into a copy of a database
# ============================================================================
# openroad -exit with env MFG_DB, MFG_OUT, MFG_PLANT (reserved, padding, grid)

read_db $env(MFG_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set metal5 [$tech findLayer Metal5]
set ys [lsort -integer -unique [[$block findTrackGrid $metal5] getGridY]]
set reserved [lindex $ys [expr {4 * ([llength $ys] / 8)}]]

switch $env(MFG_PLANT) {
  reserved {
    # a signal wire 20 um long on a reserved track, in the middle of the die
    set net [odb::dbNet_create $block mfg_planted_wire]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $metal5 ROUTED
    set x [expr {([$die xMin] + [$die xMax]) / 2}]
    $encoder addPoint $x $reserved
    $encoder addPoint [expr {$x + 20 * $dbu}] $reserved
    $encoder end
    puts "planted Metal5 wire at y = [expr {$reserved / double($dbu)}] um"
  }
  padding {
    # a buffer abutting the right edge of the first cell that needs padding
    set target ""
    foreach inst [$block getInsts] {
      set signals 0
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
      }
      if {[[$inst getMaster] isCore] && $signals >= 4 && [$inst isPlaced]} {
        set target $inst
        break
      }
    }
    if {$target eq ""} { error "no cell with four signal pins to plant beside" }
    set box [$target getBBox]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] mfg_planted_neighbour]
    $buffer setOrient [$target getOrient]
    $buffer setLocation [$box xMax] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "planted a buffer abutting [$target getName]"
  }
  grid {
    # a Metal5 supply strap 1.2 um wide and a Metal4 supply strap
    set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
    set y [expr {$reserved + 840}]
    odb::dbSBox_create $swire $metal5 [$die xMin] [expr {$y - 600}] [$die xMax] [expr {$y + 600}] STRIPE
    set x [expr {([$die xMin] + [$die xMax]) / 2}]
    odb::dbSBox_create $swire [$tech findLayer Metal4] $x [$die yMin] [expr {$x + 1000}] [$die yMax] STRIPE
    puts "planted a 1.2 um Metal5 strap and a Metal4 strap on VDD"
  }
}
write_db $env(MFG_OUT)

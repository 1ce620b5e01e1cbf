# Writes a copy of a placed slice with one macro turned, one pin moved off the
# spine edge and one scan chain link cut, which the floorplan check must reject.
# Usage: openroad -exit scripts/damage_floorplan.tcl with DATABASE and DAMAGED set.

read_db $::env(DATABASE)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    break
  }
}

set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        odb::dbBox_create $bpin $layer [$die xMin] [expr {[$die yMax] - 200}] [expr {[$die xMin] + 24}] [$die yMax]
      }
    }
    break
  }
}

# One flop's scan input moves onto its own QN
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect [[$inst findITerm QN] getNet]
    puts "chain cut at [$inst getName]"
    break
  }
}

write_db $::env(DAMAGED)

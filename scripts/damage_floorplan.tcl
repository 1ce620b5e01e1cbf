# Writes a copy of a placed slice with one macro turned and one pin moved off the
# spine edge, which the floorplan check must reject.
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

write_db $::env(DAMAGED)

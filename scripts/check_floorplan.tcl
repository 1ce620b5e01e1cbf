# Holds a placed slice to its floorplan and scan targets.
# Usage: openroad -exit -no_splash scripts/check_floorplan.tcl with DATABASE set in the environment.

set database $::env(DATABASE)
set utilization_range {0.52 0.60}
set macro_halo 2.0
set macro_orientations {R0 MY}
set pin_layer M5
set supply_layer M6
set top_signal_layer 6

read_db $database
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "PASS $message"
}

proc area_of {box} {
  global units
  return [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $units / $units}]
}

# UTILIZATION
set core [$block getCoreArea]
set core_area [area_of $core]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set used [expr {$used + [area_of [$inst getBBox]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {$used / $core_area}]
lassign $utilization_range low high
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.3f outside %.2f to %.2f" $utilization $low $high]
} else {
  pass [format "utilization %.3f (cells, taps and macros over %.0f um2 of core)" $utilization $core_area]
}

# MACROS
set bad_orientation {}
foreach inst $macros {
  if {[$inst getOrient] ni $macro_orientations} {
    lappend bad_orientation "[$inst getName] [$inst getOrient]"
  }
}
if {[llength $macros] == 0} {
  fail "no macro found"
} elseif {[llength $bad_orientation] > 0} {
  fail "macro orientations outside $macro_orientations: $bad_orientation"
} else {
  pass "[llength $macros] macros, all in $macro_orientations"
}

# KEEP-OUTS
# No standard cell may sit inside a macro's halo.
set halo [expr {round($macro_halo * $units)}]
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    set other [$cell getBBox]
    if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
      lappend intruders "[$cell getName] at [$macro getName]"
    }
  }
}
if {[llength $intruders] > 0} {
  fail "[llength $intruders] cells inside a macro halo of $macro_halo um, first: [lindex $intruders 0]"
} else {
  pass "no cell inside the $macro_halo um macro halos"
}

# PINS
set die [$block getDieArea]
set off_edge {}
set off_layer {}
set signal_pins 0
set supply_pins 0
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        incr supply_pins
        if {$layer ne $supply_layer} {
          lappend off_layer "[$bterm getName] on $layer"
        }
        continue
      }
      incr signal_pins
      if {$layer ne $pin_layer} {
        lappend off_layer "[$bterm getName] on $layer"
      }
      if {[$box yMin] != [$die yMin]} {
        lappend off_edge [$bterm getName]
      }
    }
  }
}
if {$signal_pins == 0 || $supply_pins == 0} {
  fail "found $signal_pins signal pin shapes and $supply_pins supply pin shapes"
} elseif {[llength $off_edge] > 0} {
  fail "[llength $off_edge] signal pins off the spine (south) edge, first: [lindex $off_edge 0]"
} elseif {[llength $off_layer] > 0} {
  fail "[llength $off_layer] pins on the wrong layer, first: [lindex $off_layer 0]"
} else {
  pass "$signal_pins signal pins on the spine edge on $pin_layer, $supply_pins supply pins on $supply_layer"
}

# ROUTING LAYERS
set high_wires {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal_layer} {
      lappend high_wires [$net getName]
      break
    }
  }
}
if {[llength $high_wires] > 0} {
  fail "[llength $high_wires] signal nets routed above M$top_signal_layer, first: [lindex $high_wires 0]"
} else {
  pass "no signal wire above M$top_signal_layer"
}

# SCAN
set flops 0
set plain {}
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    lappend plain "[$cell getName] ($master)"
  } elseif {[string match SDF* $master]} {
    incr flops
  }
}
if {$flops == 0} {
  fail "no scan flop found"
} elseif {[llength $plain] > 0} {
  fail "[llength $plain] flops or latches without scan, first: [lindex $plain 0]"
} else {
  pass "all $flops flops are scan flops"
}
puts "NOTE scan chains are not stitched at placement, so chain count and order were not checked"

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"

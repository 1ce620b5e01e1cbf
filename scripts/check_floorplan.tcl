# Holds a placed slice to its floorplan and scan targets.
# Usage: openroad -exit -no_splash scripts/check_floorplan.tcl with DATABASE set in the environment.

set database $::env(DATABASE)
set utilization_range {0.52 0.60}
set macro_halo 2.0
set macro_orientations {R0 MY}
set pin_layer M5
set supply_layer M6
set top_signal_layer 6
# chains by clock port, as bits of scan_in and scan_out
set scan_chains {clk {0 1 2 3}}
set chain_buffers {BUF* HB*}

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
set flops {}
set plain {}
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    lappend plain "[$cell getName] ($master)"
  } elseif {[string match SDF* $master]} {
    lappend flops $cell
  }
}
if {[llength $flops] == 0} {
  fail "no scan flop found"
} elseif {[llength $plain] > 0} {
  fail "[llength $plain] flops or latches without scan, first: [lindex $plain 0]"
} else {
  pass "all [llength $flops] flops are scan flops"
}

# SCAN CHAINS
# Scan inputs and scan_out pins that a net reaches through buffers. Functional
# loads on the way are passed over, because a QN feeds logic as well as the
# next link.
proc chain_loads {net} {
  global chain_buffers
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $inst
      continue
    }
    foreach pattern $chain_buffers {
      if {[string match $pattern $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend loads {*}[chain_loads [$output getNet]]
          }
        }
        break
      }
    }
  }
  return $loads
}

# Clock port behind a clock net, and 1 when the edge is inverted on the way
proc clock_source {net} {
  global clock_sources
  set name [$net getName]
  if {[dict exists $clock_sources $name]} {
    return [dict get $clock_sources $name]
  }
  set source {none 0}
  set ports [$net getBTerms]
  if {[llength $ports]} {
    set source [list [[lindex $ports 0] getName] 0]
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      switch -glob $master {
        ICG* {set input [$inst findITerm CLK]}
        BUF* - INV* - CKINV* {set input [$inst findITerm A]}
        default {
          set source [list "$master [$inst getName]" 0]
          break
        }
      }
      if {[$input getNet] ne "NULL"} {
        lassign [clock_source [$input getNet]] port inverted
        set source [list $port [expr {$inverted ^ [string match *INV* $master]}]]
      }
      break
    }
  }
  dict set clock_sources $name $source
  return $source
}

set clock_sources {}
set chained {}
set lengths {}
set breaks {}
set wrong_clock {}
foreach {clock bits} $scan_chains {
  foreach bit $bits {
    set input [$block findBTerm scan_in\[$bit\]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      lappend breaks "chain $bit has no scan_in\[$bit\]"
      continue
    }
    set net [$input getNet]
    set link "scan_in\[$bit\]"
    set length 0
    while {1} {
      set loads [chain_loads $net]
      if {[llength $loads] == 0} {
        lappend breaks "chain $bit breaks after $link, which reaches no scan input or scan_out"
        break
      }
      if {[llength $loads] > 1} {
        set names [lmap load [lrange $loads 0 2] {$load getName}]
        lappend breaks "chain $bit forks after $link, which reaches [llength $loads] scan inputs: [join $names ", "]"
        break
      }
      set next [lindex $loads 0]
      set name [$next getName]
      if {[string match scan_out* $name]} {
        if {$name ne "scan_out\[$bit\]"} {
          lappend breaks "chain $bit ends at $name"
        } else {
          dict set lengths $bit $length
        }
        break
      }
      if {[dict exists $chained $name]} {
        lappend breaks "chain $bit reaches $name, already on chain [dict get $chained $name]"
        break
      }
      dict set chained $name $bit
      incr length

      set clock_net [[$next findITerm CLK] getNet]
      set source {none 0}
      if {$clock_net ne "NULL"} {
        set source [clock_source $clock_net]
      }
      lassign $source port inverted
      if {$port ne $clock || $inverted != [string match SDFL* [[$next getMaster] getName]]} {
        lappend wrong_clock "$name on $port[expr {$inverted ? " inverted" : ""}]"
      }
      set link $name
      set net [[$next findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend breaks "chain $bit breaks at $name, whose QN is open"
        break
      }
    }
  }
}

set chain_ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] scan_in*]]
set expected [llength [concat {*}[dict values $scan_chains]]]
set off_chain {}
foreach inst $flops {
  if {![dict exists $chained [$inst getName]]} {
    lappend off_chain [$inst getName]
  }
}

set failed_before $failures
foreach message $breaks {
  fail $message
}
if {$chain_ports != $expected} {
  fail "$chain_ports scan_in pins for the $expected chains of the flow"
}
if {[llength $off_chain] > 0} {
  fail "[llength $off_chain] scan flops on no chain, first: [lindex $off_chain 0]"
}
if {[llength $wrong_clock] > 0} {
  fail "[llength $wrong_clock] chain flops off their chain's clock, first: [lindex $wrong_clock 0]"
}
if {[dict size $lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
  set longest [tcl::mathfunc::max {*}[dict values $lengths]]
  if {$longest - $shortest > 1} {
    fail "chain lengths run from $shortest to $longest flops (chain length: $lengths)"
  }
}
if {$failures == $failed_before} {
  pass "$expected chains of $shortest to $longest flops on [dict keys $scan_chains] hold each of the [llength $flops] scan flops once"
}

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"

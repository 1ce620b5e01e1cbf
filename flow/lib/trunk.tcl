# CHAINS AND TRUNKS
proc place_clock_cell {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A chain of count buffers at x y takes the given loads of a net (all of them
# when none are given), and the net that the loads then hang on is returned
proc insert_clock_chain {net buffer count prefix x y {loads {}}} {
  if {![llength $loads]} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  }
  set driven $net
  for {set index 0} {$index < $count} {incr index} {
    set inst [place_clock_cell ${prefix}_$index $buffer $x $y]
    set output [clock_net ${prefix}_net_$index]
    [$inst findITerm A] connect $driven
    [$inst findITerm Y] connect $output
    set driven $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $driven
  }
  return $driven
}

# A run of repeaters from x0 y0 to x1 y1, first up or down to y1 and then
# across, one every spacing um or less. The last cell, of master last, sits
# at x1 y1. Returns that cell's output net.
proc clock_run {net x0 y0 x1 y1 repeater last spacing prefix} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set rise [expr {abs($y1 - $y0)}]
  set length [expr {abs($x1 - $x0) + $rise}]
  set steps [expr {max(1, int(ceil($length / double($units) / $spacing)))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set distance [expr {double($step) / $steps * $length}]
    if {$distance <= $rise} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $distance : -$distance)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($distance - $rise)}]
      set y $y1
    }
    set master [expr {$step == $steps ? $last : $repeater}]
    set inst [place_clock_cell clkbuf_${prefix}_$step $master $x $y]
    set next [clock_net clknet_${prefix}_$step]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $next
    set net $next
  }
  return $net
}

# Spine tree. The groups {name x loads} sit on a grid along the spine, count
# a power of two, from first_x at pitch um. A feed runs from the root to the
# grid's centre, and from there the tree halves the span at each level down
# to one leaf per grid point, where a tap buffer drives the group's loads.
# Every tap is reached through the same run of repeaters and wire, so the
# taps stay together at every corner. The trunk along the spine did not: its
# far end is mostly wire, and the delay buffers that held its near end back
# are cells, so the two ends of the block swapped by 70 ps between the slow
# and the fast corner (runs/2026-12-23-top-clock-corners.rst). Branches
# without a group are left out. Returns a dict from tap buffer to its loads.
proc build_spine_tree {groups root_net spine_y first_x pitch leaves repeater tap spacing prefix} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  if {[llength [$root_net getBTerms]]} {
    lassign [iterm_centre [lindex [$root_net getBTerms] 0]] from_x from_y
  } else {
    lassign [[[$root_net getFirstOutput] getInst] getLocation] from_x from_y
  }
  set by_leaf {}
  foreach group $groups {
    set leaf [expr {round(([lindex $group 1] / double($units) - $first_x) / $pitch)}]
    if {$leaf < 0 || $leaf >= $leaves || abs([lindex $group 1] / double($units) - $first_x - $leaf * $pitch) > 1.0} {
      error "clock group [lindex $group 0] at [expr {[lindex $group 1] / double($units)}] um is off the grid of $prefix"
    }
    dict lappend by_leaf $leaf $group
  }

  set centre [expr {round(($first_x + ($leaves - 1) * $pitch / 2.0) * $units)}]
  set nodes [list [list 0 $leaves [clock_run $root_net $from_x $from_y $centre $spine_y $repeater $repeater $spacing ${prefix}_feed] $centre]]
  set level 0
  set taps {}
  while {[llength $nodes]} {
    incr level
    set next_nodes {}
    foreach node $nodes {
      lassign $node first count net x
      set half [expr {$count / 2}]
      foreach {child_first side} [list $first -1 [expr {$first + $half}] 1] {
        set used 0
        for {set leaf $child_first} {$leaf < $child_first + $half} {incr leaf} {
          if {[dict exists $by_leaf $leaf]} {
            set used 1
          }
        }
        if {!$used} {
          continue
        }
        set child_x [expr {$x + $side * round($half * $pitch / 2.0 * $units)}]
        set name ${prefix}_[expr {$side < 0 ? "w" : "e"}]${level}_$child_first
        if {$half > 1} {
          lappend next_nodes [list $child_first $half \
            [clock_run $net $x $spine_y $child_x $spine_y $repeater $repeater $spacing $name] $child_x]
          continue
        }
        set branch [clock_run $net $x $spine_y $child_x $spine_y $repeater $repeater $spacing $name]
        foreach group [dict get $by_leaf $child_first] {
          lassign $group group_name group_x loads
          set inst [place_clock_cell clkbuf_tap_$group_name $tap $child_x $spine_y]
          set tap_net [clock_net clknet_tap_$group_name]
          [$inst findITerm A] connect $branch
          [$inst findITerm Y] connect $tap_net
          foreach iterm $loads {
            if {[$iterm getNet] ne "NULL"} {
              $iterm disconnect
            }
            $iterm connect $tap_net
          }
          dict set taps $inst $loads
        }
      }
    }
    set nodes $next_nodes
  }
  puts "Clock tree $prefix: [dict size $taps] taps on $leaves leaves, $level levels, pitch [format %.1f $pitch] um"
  return $taps
}

# Register clock pins below a clock net, through buffers, inverters and clock
# gates; hardened blocks are left out
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[string match BUF* [$master getName]] || [string match INV* [$master getName]] ||
        ([string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK")} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[clock_sinks [$output getNet]]
        }
      }
      continue
    }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Mean clock arrival over the pins that the clock reaches
proc mean_arrival {iterms} {
  set arrivals {}
  foreach iterm $iterms {
    set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e5} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    error "no clock arrival at any of [llength $iterms] pins"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc latest_arrival {iterms} {
  set latest {}
  foreach iterm $iterms {
    set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    if {$latest eq {} || $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

# Delay buffers go in ahead of load pins of one net until the measured
# arrival is within a step of the target. Each round adds half of what the
# last measured delay per buffer says is missing, so the chain never
# overshoots by much. measure is a command that returns the arrival. Returns
# the number of buffers.
proc pad_clock {iterms measure target buffer step prefix} {
  set count 0
  set per_buffer {}
  estimate_parasitics -placement
  set arrival [uplevel #0 $measure]
  while {$target - $arrival >= $step} {
    set gap [expr {$target - $arrival}]
    set add [expr {$per_buffer eq {} ? 1 : max(1, int(floor(0.5 * $gap / $per_buffer)))}]
    set first [lindex $iterms 0]
    lassign [iterm_centre $first] x y
    insert_clock_chain [$first getNet] $buffer $add ${prefix}_$count $x $y $iterms
    incr count $add
    estimate_parasitics -placement
    set before $arrival
    set arrival [uplevel #0 $measure]
    set per_buffer [expr {max(1.0, ($arrival - $before) / $add)}]
  }
  puts [format "%s: %d delay buffers, at %.1f ps against %.1f" $prefix $count $arrival $target]
  return $count
}

# Clock pins of the registers that one of the ports reaches, or that reach
# one, with ports given as bus names
proc port_register_pins {ports} {
  set inputs {}
  foreach port [all_inputs] {
    if {[regsub {\[\d+\]$} [get_name $port] {}] in $ports} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {[regsub {\[\d+\]$} [get_name $port] {}] in $ports} {
      lappend outputs $port
    }
  }
  # timing arcs alone stop at the clock gates' enables; all arcs reach
  # every register
  set cells {}
  if {[llength $inputs]} {
    foreach cell [get_fanout -from $inputs -endpoints_only -flat -only_cells -trace_arcs all] {
      lappend cells [sta::sta_to_db_inst $cell]
    }
  }
  if {[llength $outputs]} {
    foreach cell [get_fanin -to $outputs -startpoints_only -flat -only_cells -trace_arcs all] {
      lappend cells [sta::sta_to_db_inst $cell]
    }
  }
  set pins {}
  foreach inst [lsort -unique $cells] {
    if {$inst eq "NULL" || $inst eq "" || [[$inst getMaster] isBlock]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && $clock_pin ne ""} {
      lappend pins $clock_pin
    }
  }
  puts "port registers: [llength $inputs] inputs, [llength $outputs] outputs, [llength $pins] registers"
  return $pins
}

# Port registers. The tree builder balances gated against free branches only
# coarsely, so a free register at a port can sit well before the registers'
# mean arrival, from which the port budgets count. Every register that an
# input port reaches, or that reaches an output port, and whose clock comes
# more than threshold ps before the mean of clock, gets delay buffers ahead
# of its clock pin, one chain for each clock net, up to that mean. All chains
# grow together, by half of what each one still misses, with one parasitic
# estimate a round. Returns the number of buffers.
proc pad_port_registers {clock ports threshold buffer} {
  set pins [port_register_pins $ports]
  estimate_parasitics -placement
  set mean [register_mean_arrival $clock]
  set early [dict create]
  set registers 0
  foreach clock_pin $pins {
    incr registers
    if {[pin_arrival $clock_pin] < $mean - $threshold} {
      dict lappend early [[$clock_pin getNet] getName] $clock_pin
    }
  }
  set arrival [dict create]
  set per_buffer [dict create]
  set first_arrival [dict create]
  dict for {net iterms} $early {
    dict set arrival $net [mean_arrival $iterms]
    dict set first_arrival $net [mean_arrival $iterms]
  }
  set count 0
  for {set round 0} {$round < 10} {incr round} {
    set added [dict create]
    set group 0
    dict for {net iterms} $early {
      incr group
      set gap [expr {$mean - [dict get $arrival $net]}]
      if {$gap < 5} {
        continue
      }
      set add [expr {[dict exists $per_buffer $net] ? max(1, int(floor(0.5 * $gap / [dict get $per_buffer $net]))) : 1}]
      set first [lindex $iterms 0]
      lassign [iterm_centre $first] x y
      insert_clock_chain [$first getNet] $buffer $add clkbuf_port_${group}_$round $x $y $iterms
      dict set added $net $add
      incr count $add
    }
    if {![dict size $added]} {
      break
    }
    estimate_parasitics -placement
    dict for {net add} $added {
      set now [mean_arrival [dict get $early $net]]
      dict set per_buffer $net [expr {max(1.0, ($now - [dict get $arrival $net]) / $add)}]
      dict set arrival $net $now
    }
  }
  dict for {net iterms} $early {
    puts [format "port registers on %s: %d, from %.1f to %.1f ps" $net [llength $iterms] \
      [dict get $first_arrival $net] [dict get $arrival $net]]
  }
  set padded [tcl::mathop::+ 0 {*}[lmap {net iterms} $early {llength $iterms}]]
  puts [format "port registers: %d, %d of them more than %.0f ps before the mean of %.1f ps, %d delay buffers" \
    $registers $padded $threshold $mean $count]
  return $count
}

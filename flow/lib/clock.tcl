# MACRO CLOCK PINS
# The tree builder puts macros on a tree of their own, whose arrival differs
# from the registers' by up to 150 ps. The SRAM clock pins are therefore taken
# off the clock net while the tree is built and hung on the register tree
# afterwards, each on the nearest leaf buffer.
proc detach_macro_clocks {pin_name} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend detached [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
  puts "Macro clock pins detached: [llength $detached]"
  return $detached
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net that a tree net grows from, found by walking back through the
# tree's buffers, the tree builder's delay buffers among them
proc tree_root {net} {
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set input {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    set net $input
  }
}

# Tree nets are the outputs of the tree's buffers, grouped by the net that
# their tree grows from
proc tree_nets {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        dict lappend found [[tree_root [$iterm getNet]] getName] \
          [list [$iterm getNet] [get_property $pin arrival_max_rise] {*}[iterm_centre $iterm]]
      }
    }
  }
  return $found
}

proc register_mean_arrival {clock} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Distance from a point to the nearest load of a net, in database units
proc nearest_load {net x y} {
  set nearest {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [iterm_centre $iterm] load_x load_y
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# Each detached pin joins the tree net within reach whose own arrival, plus
# the macro's inner clock latency and a wire estimate, comes nearest the
# registers' mean arrival. Reach counts to the net's nearest load, since the
# new branch leaves the net there. Most registers sit behind clock gates, so the
# ungated tree alone reaches its ends earlier than they do, and delay buffers
# then go in before each macro pin, one round at a time, until the macro is
# clocked with the registers and not on a tree of its own.
proc attach_macro_clocks {detached clock inner_latency reach wire_ps_per_um buffer} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set target [register_mean_arrival $clock]
  set nets [tree_nets]
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  foreach entry $detached {
    lassign $entry iterm original
    if {![dict exists $nets [$original getName]]} {
      error "no tree grows from [$original getName]"
    }
    lassign [iterm_centre $iterm] x y
    set best {}
    foreach candidate [dict get $nets [$original getName]] {
      lassign $candidate net arrival
      set distance [expr {[nearest_load $net $x $y] / double($units)}]
      set estimate [expr {$arrival + $inner_latency + $wire_ps_per_um * $distance}]
      set cost [expr {abs($estimate - $target) + ($distance > $reach ? 1e6 + $distance : 0)}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $net $distance $estimate]
      }
    }
    lassign $best cost net distance estimate
    $iterm connect $net
    puts [format "%s/%s on %s, %.1f um away, about %.0f ps against a register mean of %.0f ps" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] $distance $estimate $target]
  }
  estimate_parasitics -placement

  # DELAY BUFFERS
  set master [[ord::get_db] findMaster $buffer]
  set count 0
  set late [lmap entry $detached {lindex $entry 0}]
  while {[llength $late]} {
    set still_early {}
    foreach iterm $late {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set arrival [expr {[get_property $pin arrival_max_rise] + $inner_latency}]
      if {$arrival >= $target - 10} {
        continue
      }
      lappend still_early $iterm
      set net [$iterm getNet]
      set inst [odb::dbInst_create $block $master clkbuf_macro_$count]
      set new_net [odb::dbNet_create $block clknet_macro_$count]
      $new_net setSigType CLOCK
      $iterm disconnect
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $new_net
      $iterm connect $new_net
      lassign [iterm_centre $iterm] x y
      $inst setLocation [expr {$x - 4 * $units}] $y
      $inst setPlacementStatus PLACED
      incr count
    }
    set late $still_early
    estimate_parasitics -placement
  }
  puts "Macro clock delay buffers: $count"
}

# TREE REPORT
# Insertion delay at every register and macro clock pin, latest (slow corner,
# late derate) and earliest (fast corner, early derate), with the spread of
# each over the pins
proc report_clock_tree {report} {
  set handle [open $report w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach class {registers macros} {
      set pins {}
      foreach pin [all_registers -clock_pins -clock $name] {
        set is_macro [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
        if {($class eq "macros") == $is_macro} {
          lappend pins $pin
        }
      }
      if {![llength $pins]} {
        continue
      }
      foreach side {max min} {
        set arrivals [lmap pin $pins {get_property $pin arrival_${side}_rise}]
        set least [tcl::mathfunc::min {*}$arrivals]
        set most [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts $handle [format "%-9s %-9s %-5s %6d pins  insertion %7.1f to %7.1f ps, mean %7.1f, spread %6.1f" \
          $name $class [dict get {max late min early} $side] [llength $pins] $least $most $mean [expr {$most - $least}]]
      }
    }
  }
  close $handle
  puts [exec cat $report]
}

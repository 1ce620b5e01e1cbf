# CHAIN REORDER BY CLOCK LEAF
# Once the tree is built, each chain is reordered so that flops on one leaf
# net of the tree follow each other. A shift path between two leaves sees
# their skew, and with the chains stitched by location alone nearly every
# shift path did, which cost about 8,000 hold buffers in the slice. Leaves
# follow the chain's route, in the order of their flops' mean position along
# it, and within a leaf each flop goes to the nearest one left, starting from
# where the previous leaf ended. Buffers that served only the old links are
# removed.
proc reorder_scan_chains {chains report} {
  set block [ord::get_db_block]
  set function [scan_function_drivers]
  set rows {}
  dict for {clock bits} $chains {
    foreach bit $bits {
      set order [scan_chain_order $bit]
      set wire_before [scan_chain_wire $bit $order]
      set changes_before [scan_leaf_changes $order]

      set position 0
      set leaves {}
      foreach inst $order {
        dict lappend leaves [[$inst findITerm CLK] getNet] [list $position $inst]
        incr position
      }
      set keyed {}
      dict for {leaf members} $leaves {
        foreach run [scan_leaf_runs $members] {
          set positions [lmap member $run {lindex $member 0}]
          lappend keyed [list [expr {[tcl::mathop::+ {*}$positions] / double([llength $positions])}] \
            [lmap member $run {lindex $member 1}]]
        }
      }
      set point [scan_box_center [[[ord::get_db_block] findBTerm scan_in\[$bit\]] getBBox]]
      set new_order {}
      foreach entry [lsort -real -index 0 $keyed] {
        set walk [scan_nearest_walk [lindex $entry 1] $point]
        lappend new_order {*}$walk
        set point [scan_box_center [[lindex $walk end] getBBox]]
      }

      scan_relink_chain $bit $order $new_order
      lappend rows [list scan_in\[$bit\] $clock [llength $new_order] [dict size $leaves] \
        $changes_before [scan_leaf_changes $new_order] $wire_before [scan_chain_wire $bit $new_order]]
    }
  }
  set removed [scan_remove_dead_buffers]
  scan_check_function $function

  set handle [open $report w]
  puts $handle [format "%-13s %-7s %6s %6s %15s %15s" input clock length leaves "leaf changes" "wire um"]
  foreach row $rows {
    lassign $row input clock length leaves changes_before changes_after wire_before wire_after
    puts $handle [format "%-13s %-7s %6d %6d %6d -> %6d %7.0f -> %7.0f" \
      $input $clock $length $leaves $changes_before $changes_after $wire_before $wire_after]
  }
  puts $handle "buffers removed: $removed"
  close $handle
  puts [exec cat $report]
}

# A leaf whose flops lie on both legs of a U chain would be walked as one
# group from its mean position, which lies near the chain's far end, with
# links across the die and back: at the top the reorder took the chains on
# clk from about 12,000 um to 28,925 and 83,411 um. Where a level sets
# scan_leaf_gap, a leaf is split wherever the chain's next flop on it comes
# more than that many flops later.
proc scan_leaf_runs {members} {
  if {![info exists ::scan_leaf_gap]} {
    return [list $members]
  }
  set runs {}
  set run {}
  set previous {}
  foreach member $members {
    set position [lindex $member 0]
    if {$previous ne {} && $position - $previous > $::scan_leaf_gap} {
      lappend runs $run
      set run {}
    }
    lappend run $member
    set previous $position
  }
  lappend runs $run
  return $runs
}

proc scan_nearest_walk {insts point} {
  set left [lmap inst $insts {list $inst {*}[scan_box_center [$inst getBBox]]}]
  lassign $point x y
  set walk {}
  while {[llength $left]} {
    set best 0
    set best_distance {}
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] inst x y
    lappend walk $inst
    set left [lreplace $left $best $best]
  }
  return $walk
}

proc scan_leaf_changes {order} {
  set changes 0
  set previous {}
  foreach inst $order {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne {} && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

# Driver of a net through buffers, back to a flop's QN or a port
proc scan_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [scan_net_driver $net]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      return [list flop $inst]
    }
    if {![string match BUF* $master]} {
      error "scan path through [$inst getName] ($master)"
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Flops of one chain from scan_in to scan_out, traced through the links' buffers
proc scan_chain_order {bit} {
  set block [ord::get_db_block]
  set next {}
  set first {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [scan_source [[$inst findITerm SI] getNet]] kind source
    if {$kind eq "port"} {
      if {$source eq "scan_in\[$bit\]"} {
        set first $inst
      }
    } else {
      dict set next $source $inst
    }
  }
  if {$first eq {}} {
    error "no flop follows scan_in\[$bit\]"
  }
  set order [list $first]
  set inst $first
  while {[dict exists $next $inst]} {
    set inst [dict get $next $inst]
    lappend order $inst
  }
  lassign [scan_source [[$block findBTerm scan_out\[$bit\]] getNet]] kind last
  if {$kind ne "flop" || $last ne $inst} {
    error "chain $bit does not end at scan_out\[$bit\]"
  }
  return $order
}

# The first SI takes the net that came from scan_in, and the output link moves
# at the buffer nearest the old last flop that serves scan_out alone. Repair
# can hang functional loads on the buffers of that link: moving the first
# buffer after the flop then moved those loads to the new last flop, which
# changed the function of the top (u_regs.w_data[29] read another register's
# output, runs/2026-12-22-top-signoff.rst).
proc scan_relink_chain {bit old_order order} {
  set block [ord::get_db_block]
  set net [[$block findBTerm scan_out\[$bit\]] getNet]
  if {[llength [scan_net_loads $net]] != 0} {
    error "the net of scan_out\[$bit\] has loads besides the port"
  }
  set buffer_input {}
  while {![string match SDF* [[[[scan_net_driver $net] getInst] getMaster] getName]]} {
    set buffer_input [[[scan_net_driver $net] getInst] findITerm A]
    set net [$buffer_input getNet]
    if {[llength [scan_net_loads $net]] != 1} {
      break
    }
  }
  if {$buffer_input eq {}} {
    error "scan_out\[$bit\] has no buffer"
  }

  set net [[[lindex $old_order 0] findITerm SI] getNet]
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne $net} {
      $si disconnect
      $si connect $net
    }
    set net [[$inst findITerm QN] getNet]
  }
  $buffer_input disconnect
  $buffer_input connect $net
}

# Input pins on a net, ports left out
proc scan_net_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# The driver of every input pin that is no SI, by pin name, traced back
# through buffers to the cell that is no buffer. The reorder may change SI
# pins and the buffers that serve only the chains, and nothing else.
proc scan_function_drivers {} {
  set drivers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq ""} {
        continue
      }
      dict set drivers [$inst getName]/[[$iterm getMTerm] getName] [scan_root_driver $net]
    }
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]]} {
      dict set drivers port:[$bterm getName] [scan_root_driver [$bterm getNet]]
    }
  }
  return $drivers
}

proc scan_root_driver {net} {
  for {set hops 0} {$hops < 1000} {incr hops} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port:[$bterm getName]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      return net:[$net getName]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]/[[$driver getMTerm] getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  error "buffer loop behind [$net getName]"
}

proc scan_check_function {before} {
  set after [scan_function_drivers]
  set changed {}
  dict for {pin driver} $before {
    if {![dict exists $after $pin] || [dict get $after $pin] ne $driver} {
      lappend changed "$pin: $driver -> [expr {[dict exists $after $pin] ? [dict get $after $pin] : {gone}}]"
    }
  }
  if {[llength $changed]} {
    error "the scan reorder changed [llength $changed] functional connections: [lrange $changed 0 9]"
  }
}

proc scan_remove_dead_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [llength [$output getBTerms]]} {
        continue
      }
      set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads]} {
        continue
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
    }
  }
  return $removed
}

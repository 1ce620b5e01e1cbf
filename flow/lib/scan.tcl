# SCAN FLOP SWAP
# DFFHQN and DFFLQN become the SDFH and SDFL of the same drive and flavour.
# Both sides have QN only, so D, CLK and QN keep their nets unchanged. Until
# the chains are stitched, SI takes the flop's own QN, a short local loop in
# place of one tie or port net that every flop would load.
proc swap_scan_flops {enable_port exclude} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [$block findNet $enable_port]
  if {$enable eq "NULL"} {
    error "no net $enable_port"
  }
  set swapped 0
  set without_twin {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master -> edge drive suffix]} {
      if {[string match DFF* $master]} {
        lappend without_twin "$name ($master)"
      }
      continue
    }
    set excluded 0
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {$excluded} {
      continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_$suffix]
    if {$scan_master eq "NULL"} {
      error "no scan twin for $master"
    }

    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    if {![dict exists $nets QN]} {
      error "$name drives nothing"
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    if {$group ne "NULL"} {
      $group addInst $scan
    }
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
  }
  if {[llength $without_twin]} {
    error "flops without a scan twin: [lrange $without_twin 0 9]"
  }
  puts "Scan flops swapped: $swapped"
  return $swapped
}

# CHAIN STITCHING
# chains is a dict from clock port to the scan port bits of its chains. Every
# scan flop goes on a chain of its own clock, in a U: out from the edge of the
# scan pins along one strip of the placement and back along the next, so both
# ends of a chain lie near that edge. The flops of a clock are cut into chains
# of equal length, within one flop.
proc stitch_scan_chains {chains report} {
  set block [ord::get_db_block]

  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [scan_clock_source [$inst findITerm CLK]] clock inverted
    if {$inverted != [string match SDFL* [[$inst getMaster] getName]]} {
      error "[$inst getName] captures on the falling edge of $clock, and no chain takes such flops"
    }
    if {![dict exists $chains $clock]} {
      error "[$inst getName] is clocked by $clock, which has no chain"
    }
    dict lappend domains $clock $inst
  }

  set rows {}
  dict for {clock bits} $chains {
    if {![dict exists $domains $clock]} {
      error "no scan flop is clocked by $clock"
    }
    set flops [dict get $domains $clock]
    if {[llength $flops] < 2 * [llength $bits]} {
      error "$clock has [llength $flops] scan flops for [llength $bits] chains"
    }

    # Port bits in order along the edge of their pins
    set edge [scan_port_edge scan_out\[[lindex $bits 0]\]]
    set bits [lsort -real -index 1 [lmap bit $bits {
      list $bit [lindex [scan_port_position scan_out\[$bit\] $edge] 0]
    }]]

    set points [lsort -real -index 1 [lmap inst $flops {
      list $inst {*}[scan_flop_position $inst $edge]
    }]]
    set count [llength $points]
    set chain_count [llength $bits]
    for {set index 0} {$index < $chain_count} {incr index} {
      set bit [lindex $bits $index 0]
      set first [expr {$index * $count / $chain_count}]
      set last [expr {($index + 1) * $count / $chain_count - 1}]
      set order [scan_u_order [lrange $points $first $last]]
      connect_scan_chain $bit $order
      lappend rows [list scan_in\[$bit\] scan_out\[$bit\] $clock [llength $order] \
        [scan_chain_wire $bit $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
    }
  }

  set handle [open $report w]
  puts $handle [format "%-13s %-13s %-9s %6s %9s  %s" input output clock length "wire um" "first flop, last flop"]
  foreach row [lsort -dictionary -index 0 $rows] {
    lassign $row input output clock length wire first last
    puts $handle [format "%-13s %-13s %-9s %6d %9.1f  %s %s" $input $output $clock $length $wire $first $last]
  }
  close $handle
  puts "Scan chains stitched: [llength $rows]"
}

# Manhattan length from pin to pin through every flop, in um
proc scan_chain_wire {bit order} {
  set block [ord::get_db_block]
  set points [list [scan_box_center [[$block findBTerm scan_in\[$bit\]] getBBox]]]
  foreach inst $order {
    lappend points [scan_box_center [$inst getBBox]]
  }
  lappend points [scan_box_center [[$block findBTerm scan_out\[$bit\]] getBBox]]
  set length 0
  lassign [lindex $points 0] x0 y0
  foreach point [lrange $points 1 end] {
    lassign $point x y
    incr length [expr {abs($x - $x0) + abs($y - $y0)}]
    lassign $point x0 y0
  }
  return [expr {double($length) / [$block getDbUnitsPerMicron]}]
}

proc scan_box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock port behind a clock pin, through clock gates, buffers and inverters,
# with 1 when the edge is inverted on the way
proc scan_clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {1} {
    if {$net eq "NULL"} {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock"
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [list [[lindex $ports 0] getName] $inverted]
    }
    set driver [scan_net_driver $net]
    set master [[$driver getInst] getMaster]
    switch -glob [$master getName] {
      ICG* {set input CLK}
      BUF* {set input A}
      INV* {
        set input A
        set inverted [expr {!$inverted}]
      }
      default {
        error "clock net [$net getName] is driven by [[$driver getInst] getName] ([$master getName])"
      }
    }
    set net [[[$driver getInst] findITerm $input] getNet]
  }
}

proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

# Die edge nearest a port: 0 south, 1 north, 2 west, 3 east
proc scan_port_edge {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set die [$block getDieArea]
  set box [$bterm getBBox]
  set distances [list [expr {[$box yMin] - [$die yMin]}] [expr {[$die yMax] - [$box yMax]}] \
    [expr {[$box xMin] - [$die xMin]}] [expr {[$die xMax] - [$box xMax]}]]
  return [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
}

# Position as {along depth}: along the edge, and the distance from it
proc scan_edge_position {x y edge} {
  set die [[ord::get_db_block] getDieArea]
  switch $edge {
    0 {return [list $x [expr {$y - [$die yMin]}]]}
    1 {return [list $x [expr {[$die yMax] - $y}]]}
    2 {return [list $y [expr {$x - [$die xMin]}]]}
    3 {return [list $y [expr {[$die xMax] - $x}]]}
  }
}

proc scan_port_position {name edge} {
  return [scan_edge_position {*}[scan_box_center [[[ord::get_db_block] findBTerm $name] getBBox]] $edge]
}

proc scan_flop_position {inst edge} {
  return [scan_edge_position {*}[scan_box_center [$inst getBBox]] $edge]
}

# Points are {inst along depth}, sorted by along. The first half goes out from
# the edge and the second comes back, each in bands of depth as wide as the
# mean spacing of its flops, with the direction along the edge turning at
# every band.
proc scan_u_order {points} {
  set half [expr {[llength $points] / 2}]
  set out [scan_serpentine [lrange $points 0 [expr {$half - 1}]]]
  set back [lreverse [scan_serpentine [lrange $points $half end]]]
  return [lmap point [concat $out $back] {lindex $point 0}]
}

proc scan_serpentine {points} {
  set alongs [lmap point $points {lindex $point 1}]
  set depths [lmap point $points {lindex $point 2}]
  set area [expr {max(1.0, double([tcl::mathfunc::max {*}$alongs] - [tcl::mathfunc::min {*}$alongs])) *
                  max(1.0, double([tcl::mathfunc::max {*}$depths] - [tcl::mathfunc::min {*}$depths]))}]
  set band [expr {max(1.0, sqrt($area / [llength $points]))}]
  set keyed [lmap point $points {
    lassign $point inst along depth
    set row [expr {int($depth / $band)}]
    list $row [expr {$row % 2 ? -$along : $along}] $point
  }]
  set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap entry $keyed {lindex $entry 2}]
}

# Port bit to the first SI through a port buffer, QN to SI down the chain, and
# the last QN through a port buffer to the output in place of its tie cell
proc connect_scan_chain {bit order} {
  global port_buffer
  set block [ord::get_db_block]
  lassign $port_buffer buffer_cell buffer_input buffer_output
  set buffer_master [[ord::get_db] findMaster $buffer_cell]
  if {$buffer_master eq "NULL"} {
    error "no port buffer $buffer_cell"
  }

  set input [$block findBTerm scan_in\[$bit\]]
  set input_net [$input getNet]
  if {[llength [$input_net getITerms]]} {
    error "scan_in\[$bit\] already has loads"
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$bit]
  place_scan_buffer $buffer $input
  [$buffer findITerm $buffer_input] connect $input_net
  set net [odb::dbNet_create $block scan_in_buffered_$bit]
  [$buffer findITerm $buffer_output] connect $net

  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
  }

  set output [$block findBTerm scan_out\[$bit\]]
  set output_net [$output getNet]
  foreach iterm [$output_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      error "scan_out\[$bit\] is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$bit]
  place_scan_buffer $buffer $output
  [$buffer findITerm $buffer_input] connect $net
  [$buffer findITerm $buffer_output] connect $output_net
}

# A new port buffer sits in the core next to its pin, and legalization later
# moves it onto a site.
proc place_scan_buffer {inst bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set pin [$bterm getBBox]
  set master [$inst getMaster]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

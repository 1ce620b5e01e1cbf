source [file join [file dirname [info script]] platform.tcl]

set results $::env(RESULTS_DIR)
set reports [file join $results reports]
file mkdir $reports
set_thread_count $::env(THREADS)

# VIEWS
# With corners {slow fast}, each corner gets its own cell Liberty. fakeram has
# a typical view only, which both corners read, and a hardened block brings
# one view per corner in extra_liberty (a dict by corner).
proc read_views {{corners {}}} {
  global tech_lef cell_lefs macro_lefs liberty_files fast_liberty_files macro_liberty extra_lefs extra_liberty platform_dir
  source [file join $platform_dir liberty_suppressions.tcl]
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs $extra_lefs] {
    read_lef $lef
  }
  if {![llength $corners]} {
    foreach lib [concat $liberty_files $macro_liberty [extra_views slow]] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    set cells [expr {$corner eq "fast" ? $fast_liberty_files : $liberty_files}]
    foreach lib [concat $cells $macro_liberty [extra_views $corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

proc extra_views {corner} {
  global extra_liberty
  if {[dict exists $extra_liberty $corner]} {
    return [dict get $extra_liberty $corner]
  }
  return {}
}

proc open_netlist {netlist} {
  global design
  read_views
  read_verilog $netlist
  link_design $design
}

# After the clock tree, the SDC's port budgets count from the registers' mean
# clock arrival, which it measures when ::clock_tree_built is set.
proc open_stage {name {corners {}} {tree_built 0}} {
  global results sdc platform_dir
  read_views $corners
  read_db [file join $results $name]
  set ::clock_tree_built $tree_built
  read_constraints $sdc
  source [file join $platform_dir setRC.tcl]
}

proc save_stage {name} {
  global results
  set path [file join $results $name]
  write_db $path.tmp
  file rename -force $path.tmp $path
}

# CONSTRAINTS
# Every object query in the SDC must match something. The queries are checked
# while the SDC is read and restored afterwards, so tool scripts that expect an
# empty result keep working.
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc read_constraints {path} {
  global query_commands
  foreach command $query_commands {
    rename ::$command ::unchecked_$command
    proc ::$command {args} [string map [list @COMMAND@ $command] {
      set found [uplevel 1 [list ::unchecked_@COMMAND@ {*}$args]]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "@COMMAND@ $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $path} message]
  foreach command $query_commands {
    rename ::$command {}
    rename ::unchecked_$command ::$command
  }
  if {$failed} {
    error "$path: $message"
  }
}

# check_setup prints nothing when every endpoint is constrained, every register
# is clocked and every port has a delay.
proc check_constraints {report} {
  check_setup -verbose > $report
  if {[file size $report] > 0} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    puts $text
    error "constraint check failed, see $report"
  }
}

# MACROS
proc block_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# A legal macro lies inside the core, on the manufacturing grid, on a site
# column and a row boundary, in an allowed orientation, and clear of every
# other macro's halo.
proc check_macros {halo orientations} {
  global site_width row_height
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set site [expr {round($site_width * [$block getDbUnitsPerMicron])}]
  set row [expr {round($row_height * [$block getDbUnitsPerMicron])}]
  set margin [expr {round($halo * [$block getDbUnitsPerMicron])}]
  set problems {}
  set macros [block_instances]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    if {![$inst isFixed]} {
      lappend problems "$name is not fixed"
    }
    if {[$inst getOrient] ni $orientations} {
      lappend problems "$name is in orientation [$inst getOrient]"
    }
    if {$x % $grid || $y % $grid} {
      lappend problems "$name is off the manufacturing grid"
    }
    if {($x - [$core xMin]) % $site || ($y - [$core yMin]) % $row} {
      lappend problems "$name is off the placement sites"
    }
    if {$x < [$core xMin] || $y < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set second [[lindex $macros $j] getBBox]
      if {[$first xMin] < [$second xMax] + $margin && [$second xMin] < [$first xMax] + $margin &&
          [$first yMin] < [$second yMax] + $margin && [$second yMin] < [$first yMax] + $margin} {
        lappend problems "[[lindex $macros $i] getName] and [[lindex $macros $j] getName] are closer than the halo"
      }
    }
  }
  if {[llength $problems]} {
    error "illegal macro placement:\n  [join $problems "\n  "]"
  }
  puts "Macro placement legal: [llength $macros] macros"
}

# SUPPLIES
proc check_supplies {} {
  set problems {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $problems]} {
    error "[llength $problems] unconnected supply pins, first: [lrange $problems 0 9]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "Supply pins connected"
}

# REPORTS
proc report_vt_mix {report} {
  global slvt_limit
  set total 0
  set counts {L 0 R 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> tag] && ![string match TAPCELL* $master]} {
      dict incr counts $tag
      incr total
    }
  }
  set handle [open $report w]
  dict for {tag count} $counts {
    puts $handle [format "%-4s %7d %5.1f%%" $tag $count [expr {100.0 * $count / max($total, 1)}]]
  }
  close $handle
  if {[dict get $counts SL] > $slvt_limit * $total} {
    error "SLVT cells exceed [expr {100 * $slvt_limit}]% of all cells"
  }
}

# An ICG whose SE is held at 1 passes no clock edge in OpenSTA, which leaves
# every register behind it untimed in shift mode. For the constraint check
# alone, SE is held at 0 on the gates themselves: ENA stays free, so the clock
# passes as it does through the open gate.
proc open_clock_gates {} {
  set gates [get_cells -quiet -filter "ref_name =~ ICG*"]
  if {[llength $gates]} {
    suppress_message STA 1521
    set_case_analysis 0 [get_pins -of_objects $gates -filter "name == SE"]
  }
  puts "Clock gates opened for the check: [llength $gates]"
}

# FLOORPLAN HELPERS
proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# Area in um2, with a flop counted at the area of its scan twin, since every
# flop is swapped before placement
proc planned_area {inst} {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive suffix]} {
    set master [[ord::get_db] findMaster SDF${edge}x${drive}_$suffix]
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

# Port names of each bus in turn, bit 0 first
proc ordered_ports {names} {
  set block [ord::get_db_block]
  set ordered {}
  foreach name $names {
    set bits [lsort -dictionary [lmap bterm [$block getBTerms] {
      set pin [$bterm getName]
      if {$pin ne $name && ![string match "$name\\\[*" $pin]} continue
      set pin
    }]]
    if {![llength $bits]} {
      error "no port named $name"
    }
    lappend ordered {*}$bits
  }
  set others [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $ordered} continue
    $bterm getName
  }]
  if {[llength $others]} {
    error "ports missing from the pin order: $others"
  }
  return $ordered
}

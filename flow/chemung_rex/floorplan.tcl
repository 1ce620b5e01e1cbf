source [file join [file dirname [info script]] setup.tcl]

open_netlist [file join $results 1_synth.v]
read_constraints $sdc
check_constraints [file join $reports floorplan_constraints.txt]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# EAST CELLS
# Flat synthesis names registers and clock gates by their module, but not the
# gates between them. A gate whose every load is an east cell or an east port
# is east too (the collector's read multiplexers between its FIFO entries and
# its heads, and the release logic). Left out, the read multiplexers were
# placed outside the region, at its west edge in the spine channel, and the
# 3,584 entry outputs and 512 head inputs crossed the channel's last 30 um:
# global route overflowed there by 19,570 (runs/2026-12-21-top-route.rst).
# Registers never join by their loads. The mid-die station's event registers
# for columns 0 and 1 load only the collector, and once in the region they
# sat 880 um from their slices' pins on unbuffered nets.
proc is_register {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc east_cells {block pattern exclude ports} {
  set east [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isBlock] && [string match $pattern $name]} {
      set kept 1
      foreach excluded $exclude {
        if {[string match $excluded $name]} {
          set kept 0
        }
      }
      if {$kept} {
        dict set east $name 1
      }
    }
  }
  set named [dict size $east]

  set added 1
  while {$added} {
    set added 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $east $name] || [[$inst getMaster] isBlock] || [is_register $inst]} {
        continue
      }
      set loads 0
      set outside 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
          continue
        }
        foreach load [$net getITerms] {
          if {$load eq $iterm || ![$load isInputSignal]} {
            continue
          }
          incr loads
          if {![dict exists $east [[$load getInst] getName]]} {
            incr outside
          }
        }
        foreach bterm [$net getBTerms] {
          incr loads
          if {[lsearch -exact $ports [regsub {\[\d+\]$} [$bterm getName] {}]] < 0} {
            incr outside
          }
        }
      }
      if {$loads > 0 && $outside == 0} {
        dict set east $name 1
        set added 1
      }
    }
  }
  puts [format "East cells: %d by name, %d by their loads" $named [expr {[dict size $east] - $named}]]
  return $east
}
set east [east_cells $block $east_pattern $east_exclude $east_pins]

# OUTLINE
# The top's own cells split into the east region (collector and output) and
# the west region (everything else).
set west_area 0.0
set east_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[dict exists $east [$inst getName]]} {
    set east_area [expr {$east_area + [planned_area $inst]}]
  } else {
    set west_area [expr {$west_area + [planned_area $inst]}]
  }
}

set slice_master [[ord::get_db] findMaster rex_slice]
set slice_width [expr {double([$slice_master getWidth]) / $units}]
set slice_height [expr {double([$slice_master getHeight]) / $units}]
set core_height [expr {2 * $slice_height + $spine_channel}]
set west_width [snap_up [expr {max($west_area / $region_utilization / $core_height, $min_region_width)}] $x_pitch]
set east_width [snap_up [expr {max($east_area / $east_utilization / $core_height, $east_min_width)}] $x_pitch]
set width [expr {$west_width + 4 * $slice_width + 3 * $slice_channel + $east_width}]
set height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 $core_margin $width [expr {$height - $core_margin}]] -site $site_name
source [file join $platform_dir openRoad make_tracks.tcl]

set handle [open [file join $reports floorplan.txt] w]
puts $handle [format "%-34s %10.1f um2" "west cells (flops as scan)" $west_area]
puts $handle [format "%-34s %10.1f um2" "east cells (flops as scan)" $east_area]
puts $handle [format "%-34s %10.3f x %.3f um" "slice" $slice_width $slice_height]
puts $handle [format "%-34s %10.3f um" "west region" $west_width]
puts $handle [format "%-34s %10.3f um" "east region" $east_width]
puts $handle [format "%-34s %10.3f um" "spine channel" $spine_channel]
puts $handle [format "%-34s %10.3f um" "slice channel" $slice_channel]
puts $handle [format "%-34s %10.3f x %.3f um" "outline" $width $height]
close $handle

# SLICES
# Column c holds u_slice<c> in the north row (R0, pins down on the spine) and
# u_slice<c+4> in the south row (MX, pins up on the spine).
set north_y [expr {$core_margin + $slice_height + $spine_channel}]
set south_y $core_margin
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$west_width + $column * ($slice_width + $slice_channel)}]
  place_macro -macro_name [lindex $north_slices $column] -location [list $x $north_y] -orientation R0 -exact
  place_macro -macro_name [lindex $south_slices $column] -location [list $x $south_y] -orientation MX -exact
}
check_macros 0 $slice_orientations

# EAST REGION
# The collector and output are held in the east region beside the m_evt pins,
# in a block centred on the spine and only as tall as its cells need at the
# region utilization. Left free, the placer pulls them toward the slices and
# the counters in the west. Spread over the whole edge, the release logic
# between the eight FIFO heads has wires of 100 um and more.
set east_height [snap_up [expr {$east_area / $east_utilization / $east_width}] $row_height]
set east_bottom [snap_down [expr {($height - $east_height) / 2}] $row_height]
set region [odb::dbRegion_create $block east]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round(($width - $east_width) * $units)}] [expr {round($east_bottom * $units)}] \
  [expr {round($width * $units)}] [expr {round(($east_bottom + $east_height) * $units)}]
puts [format "East region %.3f x %.3f um" $east_width $east_height]
set group [odb::dbGroup_create $region east]
foreach inst [$block getInsts] {
  if {[dict exists $east [$inst getName]]} {
    $group addInst $inst
  }
}

# PINS
# Each edge's pins are centred on the spine
proc place_edge {pins x pitch} {
  global height pin_layer
  set m4_pitch 0.048
  set pitch [snap_down $pitch $m4_pitch]
  if {$pitch < 2 * $m4_pitch} {
    error "[llength $pins] pins do not fit the edge at two M4 tracks each"
  }
  set y [expr {0.012 + [snap_down [expr {($height + ([llength $pins] - 1) * $pitch) / 2}] $m4_pitch]}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer $pin_layer -location [list $x $y] -pin_size {0.192 0.024} -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
  puts [format "Placed %d pins at a pitch of %.3f um" [llength $pins] $pitch]
}

set ports [ordered_ports [concat $west_pins $east_pins]]
set first_east [lsearch -exact $ports [lindex $east_pins 0]]
place_edge [lrange $ports 0 [expr {$first_east - 1}]] 0.096 [expr {$height / ([llength $ports] + 1)}]
place_edge [lrange $ports $first_east end] [expr {$width - 0.096}] $east_pin_pitch

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $block_halo -halo_width_y $block_halo

# The channels between slices in a row stay plain: their row pieces go, with
# the end caps and taps on them.
set channels {}
for {set column 0} {$column < 3} {incr column} {
  set x0 [expr {round(($west_width + ($column + 1) * $slice_width + $column * $slice_channel) * $units)}]
  lappend channels [list $x0 [expr {$x0 + round($slice_channel * $units)}]]
}
proc in_channel {box} {
  global channels
  foreach channel $channels {
    if {[$box xMin] >= [lindex $channel 0] && [$box xMax] <= [lindex $channel 1]} {
      return 1
    }
  }
  return 0
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master && [in_channel [$inst getBBox]]} {
    odb::dbInst_destroy $inst
  }
}
foreach row [$block getRows] {
  if {[in_channel [$row getBBox]]} {
    odb::dbRow_destroy $row
  }
}

report_design_area
save_stage 2_1_floorplan.odb

source [file join [file dirname [info script]] setup.tcl]

open_netlist [file join $results 1_synth.v]
read_constraints $sdc
check_constraints [file join $reports floorplan_constraints.txt]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# OUTLINE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [planned_area $inst]}]
  } else {
    set cell_area [expr {$cell_area + [planned_area $inst]}]
  }
}
set core_area [expr {($placement_growth * $cell_area + $macro_area) / $target_utilization}]

set macros [block_instances]
set literal_tables {}
set window_banks {}
set transition_tables {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64"} {
    lappend literal_tables $inst
  } elseif {[string match $window_bank_pattern [$inst getName]]} {
    lappend window_banks $inst
  } else {
    lappend transition_tables $inst
  }
}
if {[llength $literal_tables] != 1 || [llength $window_banks] != 4 || [llength $transition_tables] < 1} {
  error "expected 1 literal table, 4 window banks and the transition tables, found\
    [llength $literal_tables], [llength $window_banks] and [llength $transition_tables]"
}
set near_tier [concat [lrange $window_banks 0 1] $literal_tables [lrange $window_banks 2 3]]

set sram_width [expr {double([[[lindex $window_banks 0] getMaster] getWidth]) / $units}]
set sram_height [expr {double([[[lindex $window_banks 0] getMaster] getHeight]) / $units}]
set pair_count [expr {([llength $transition_tables] + 1) / 2}]

# Each near-tier macro needs a channel in front of its pins, the far tier needs
# its facing pairs, and logic needs room between the tiers.
set min_width [expr {max(5 * ($sram_width + 4 * $macro_halo),
                         $pair_count * (2 * $sram_width + $engine_column + 2 * $macro_halo))}]
set min_height [expr {$port_band + 2 * $sram_height + 8 * $macro_halo}]
# The height snaps to the coarser pitch, down where the macros allow, and the
# width is set from it.
set height [expr {max([snap_down [expr {sqrt($core_area / $aspect_ratio) + 2 * $core_margin}] $y_pitch],
                      [snap_up [expr {$min_height + 2 * $core_margin}] $y_pitch])}]
set width [snap_up [expr {max($core_area / ($height - 2 * $core_margin), $min_width)}] $x_pitch]

# The rows stop short of the south and north edges, so the M5 straps clear
# the spine pins and the edge rails keep their vias.
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 $core_margin $width [expr {$height - $core_margin}]] -site $site_name
source [file join $platform_dir openRoad make_tracks.tcl]

set handle [open [file join $reports floorplan.txt] w]
puts $handle [format "%-34s %10.1f um2" "standard cells (flops as scan)" $cell_area]
puts $handle [format "%-34s %10.1f um2" "macros" $macro_area]
puts $handle [format "%-34s %10.2f" "target utilization" $target_utilization]
puts $handle [format "%-34s %10.1f um2" "estimated core" $core_area]
puts $handle [format "%-34s %10.3f x %.3f um" "outline" $width $height]
puts $handle [format "%-34s %10d" "rows" [expr {round(($height - 2 * $core_margin) / $row_height)}]]
puts $handle [format "%-34s %10.1f%%" "utilization of the outline" [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]
close $handle

# MACROS
# Macro corners sit on the common x pitch (site and M5) and on a multiple of
# the row height that also puts the M4 pins on their tracks.
set macro_y_pitch 2.16

# Near tier, R0, along the spine edge. Every macro has its pin channel to the
# west, and the last one ends near the east edge.
set gap [expr {($width - 5 * $sram_width) / 5}]
set near_y [snap_up [expr {$core_margin + $port_band}] $macro_y_pitch]
set index 0
foreach inst $near_tier {
  set x [snap_down [expr {($index + 1) * $gap + $index * $sram_width}] $x_pitch]
  place_macro -macro_name [$inst getName] -location [list $x $near_y] -orientation R0 -exact
  incr index
}

# Far tier along the north edge. A pair is an MY table, the engine column, and
# an R0 table, so both pin edges face the column. An odd table is left alone,
# R0 with its column to the west.
set far_y [snap_down [expr {$height - $core_margin - $sram_height}] $macro_y_pitch]
set groups {}
for {set index 0} {$index < [llength $transition_tables]} {incr index 2} {
  lappend groups [lrange $transition_tables $index [expr {$index + 1}]]
}
set groups_width 0.0
foreach group $groups {
  set groups_width [expr {$groups_width + [llength $group] * $sram_width + $engine_column}]
}
set gap [expr {($width - $groups_width) / [llength $groups]}]
set x [expr {$gap / 2}]
foreach group $groups {
  if {[llength $group] == 2} {
    place_macro -macro_name [[lindex $group 0] getName] -location [list [snap_down $x $x_pitch] $far_y] -orientation MY -exact
    set column_end [expr {$x + $sram_width + $engine_column}]
    place_macro -macro_name [[lindex $group 1] getName] -location [list [snap_up $column_end $x_pitch] $far_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [[lindex $group 0] getName] -location [list [snap_up [expr {$x + $engine_column}] $x_pitch] $far_y] -orientation R0 -exact
  }
  set x [expr {$x + [llength $group] * $sram_width + $engine_column + $gap}]
}
check_macros $macro_halo $macro_orientations

# PINS
# All pins go on the south edge on M5 tracks, spread evenly in spine order.
set ordered [ordered_ports $spine_pins]
set track_offset 0.012
set pin_pitch [snap_down [expr {$width / ([llength $ordered] + 1)}] $m5_pitch]
if {$pin_pitch < 2 * $m5_pitch} {
  error "[llength $ordered] pins do not fit the spine edge at two M5 tracks each"
}
set x [expr {$track_offset + [snap_down [expr {($width - ([llength $ordered] - 1) * $pin_pitch) / 2}] $m5_pitch]}]
foreach pin $ordered {
  place_pin -pin_name $pin -layer $pin_layer -location [list $x 0.096] -pin_size {0.024 0.192} -force_to_die_boundary
  set x [expr {$x + $pin_pitch}]
}
puts [format "Placed %d pins at a pitch of %.3f um" [llength $ordered] $pin_pitch]

# TAPS
# Rows are cut around each macro by the halo, and every row piece, including
# the short ones beside macros, gets its end caps and taps.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
save_stage 2_1_floorplan.odb

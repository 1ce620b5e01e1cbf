source [file join [file dirname [info script]] setup.tcl]

# One corner per session, because with several loaded the fast view takes
# the slow corner's clock-to-output and hides hold misses at the top. The SDC
# is read without its driving cells, which the top supplies itself: counted
# in here, the one on clk would add its delay to every arc.
set corner $::env(CORNER)
set corner_files [dict create slow $liberty_files typical $typical_liberty_files fast $fast_liberty_files]
source [file join $platform_dir liberty_suppressions.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [dict get $corner_files $corner] $macro_liberty] {
  read_liberty $lib
}
# The views come from the final database and its SPEF. An earlier stage
# (VIEW_STAGE=4_cts) gives views with estimated wires, so that the top can
# start before the slice is routed.
set stage [expr {[info exists ::env(VIEW_STAGE)] && $::env(VIEW_STAGE) ne "" ? $::env(VIEW_STAGE) : "6_final"}]
read_db [file join $results $stage.odb]
rename ::set_driving_cell ::sdc_set_driving_cell
proc ::set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints $sdc
rename ::set_driving_cell {}
rename ::sdc_set_driving_cell ::set_driving_cell
if {$stage eq "6_final"} {
  read_spef [file join $results 6_final.spef]
} else {
  source [file join $platform_dir setRC.tcl]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

set views [file join $results [expr {$stage eq "6_final" ? "views" : "views_$stage"}]]
file mkdir $views
write_timing_model -library_name ${design}_$corner [file join $views ${design}_$corner.lib.tmp]
file rename -force [file join $views ${design}_$corner.lib.tmp] [file join $views ${design}_$corner.lib]
# Before routing only the cells' and the grid's layers are occupied, so each
# signal layer gets a blockage over the die, and the early abstract blocks the
# same layers as the routed slice's.
if {$corner eq "slow"} {
  if {$stage ne "6_final"} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    regexp {M(\d+)-M(\d+)} $signal_layers -> bottom top
    for {set level $bottom} {$level <= $top} {incr level} {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M$level] \
        [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
  }
  write_abstract_lef -bloat_occupied_layers [file join $views $design.lef.tmp]
  file rename -force [file join $views $design.lef.tmp] [file join $views $design.lef]
}

# Mean register clock latency at this corner, for the top's tree
source [file join [file dirname [info script]] .. lib clock.tcl]
set handle [open [file join $views ${design}_$corner.latency] w]
puts $handle [format "%.1f" [register_mean_arrival clk]]
close $handle

source [file join [file dirname [info script]] setup.tcl]

# The views come from placement at SS, before the clock tree. The SDC is read
# without its driving cells, which the top supplies itself: counted in here,
# the one on clk alone would drive every clock pin and add several ns to
# every arc.
read_views
read_db [file join $results 3_place.odb]
rename ::set_driving_cell ::sdc_set_driving_cell
proc ::set_driving_cell {args} {}
read_constraints $sdc
rename ::set_driving_cell {}
rename ::sdc_set_driving_cell ::set_driving_cell
source [file join $platform_dir setRC.tcl]
estimate_parasitics -placement

set views [file join $results views]
file mkdir $views
write_timing_model -library_name ${design}_ss [file join $views $design.lib.tmp]
write_abstract_lef -bloat_occupied_layers [file join $views $design.lef.tmp]
file rename -force [file join $views $design.lib.tmp] [file join $views $design.lib]
file rename -force [file join $views $design.lef.tmp] [file join $views $design.lef]

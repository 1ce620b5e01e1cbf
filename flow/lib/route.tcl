source [file join flow $::env(LEVEL) setup.tcl]

open_stage 5_1_grt.odb {slow fast} 1

# DETAILED ROUTE
# Fill and decap go in after routing, as in the platform's own flow, so that
# the router has no first-metal shapes of theirs to keep clear of
# (runs/2026-12-21-slice-signoff.rst).
# ROUTE_END_ITER stops the router after that many search-and-repair passes
# past the first, with its violations left in, for a first look at the
# routed block. One pass of the slice takes about an hour.
set_routing_layers -signal $signal_layers -clock $clock_layers
set route_args {}
if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} {
  lappend route_args -droute_end_iter $::env(ROUTE_END_ITER)
}
detailed_route -output_drc [file join $reports route_drc.rpt] \
  -save_guide_updates -verbose 1 {*}$route_args

# The platform has no antenna diode cell (repair_antennas stops with GRT-0246),
# so antennas are only checked here and judged at sign-off
check_antennas -report_file [file join $reports route_antennas.txt]

save_stage 5_2_route.odb

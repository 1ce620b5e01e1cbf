source [file join flow $::env(LEVEL) setup.tcl]

open_stage 5_1_grt.odb {slow fast} 1

# DETAILED ROUTE
# Fill and decap go in after routing, as in the platform's own flow, so that
# the router has no first-metal shapes of theirs to keep clear of
# (runs/2026-12-21-slice-signoff.rst).
# The router is stepped through its pass schedule, so that a route can stop
# between passes and keep its wires. It ends when a pass leaves no violation,
# after pass ROUTE_END_ITER, or, with ROUTE_MINUTES set, when the next pass
# would not end in that time at the pace of the last one. One pass of the
# slice takes about an hour.
source [file join flow lib route_schedule.tcl]
set last_pass [expr {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne "" ?
                     $::env(ROUTE_END_ITER) : [lindex $schedule end-1]}]
set budget [expr {[info exists ::env(ROUTE_MINUTES)] && $::env(ROUTE_MINUTES) ne "" ?
                  60 * $::env(ROUTE_MINUTES) : 0}]
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -single_step_dr -output_drc [file join $reports route_drc.rpt] \
  -save_guide_updates -verbose 1
set start [clock seconds]
foreach {pass settings} $schedule {
  if {$pass > $last_pass} {
    break
  }
  set pass_start [clock seconds]
  drt::detailed_route_step_drt {*}$settings
  set now [clock seconds]
  set violations [drt::detailed_route_num_drvs]
  puts "route: pass $pass, $violations violations, [expr {$now - $pass_start}] s"
  if {$violations == 0} {
    break
  }
  if {$budget > 0 && $now - $start + $now - $pass_start > $budget} {
    puts "route: stopped after pass $pass, as the next would end past [expr {$budget / 60}] minutes"
    break
  }
}
drt::step_end
puts "route: [drt::detailed_route_num_drvs] violations at the end"

# The platform has no antenna diode cell (repair_antennas stops with GRT-0246),
# so antennas are only checked here and judged at sign-off
check_antennas -report_file [file join $reports route_antennas.txt]

save_stage 5_2_route.odb

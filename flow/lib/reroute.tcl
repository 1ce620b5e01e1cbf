source [file join flow $::env(LEVEL) setup.tcl]

# A FURTHER ROUND OF DETAILED ROUTING
# Reads the routed database of the round before (ROUTE_IN) and steps the
# detailed router through passes ROUTE_FIRST_PASS to ROUTE_END_ITER of its own
# pass schedule, so that a route too long for one session is spread over
# rounds, each in a process of its own. Run as one command on a routed
# database, the router keeps the routed nets in its first passes, and on the
# slice it stopped there with DRT-1231 on a pin that the first route had
# reached. A round therefore opens with a pass that rips up and routes again
# every window (mode ALL) at offset 0, with the settings of the schedule's
# pass 0; that pass also finds the violations that the later passes repair.
# Stepped first, a pass at another offset crashed the router (in
# initDR_mergeBoundaryPin). Passes named in ROUTE_SKIP are left out, as in the
# route stage, and the round ends at the first pass that leaves no violation.
#
# A round that continues a clean route keeps it as it is: the opening pass
# ripped up the top's clean route and left 19,995 violations for the later
# passes to repair.
set round [string range $::env(ROUTE_OUT) 10 end-4]
set last_report [file join $reports [regsub {^5_2_(.*)\.odb$} $::env(ROUTE_IN) {\1}]_drc.rpt]
if {![file exists $last_report]} {
  error "no violation report of the last route at $last_report"
}
set handle [open $last_report]
set last_violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
if {$last_violations == 0} {
  file copy -force $last_report [file join $reports route_${round}_drc.rpt]
  file copy -force [file join $results $::env(ROUTE_IN)] [file join $results $::env(ROUTE_OUT)]
  puts "round $round: $::env(ROUTE_IN) has no violations and is kept as it is"
  exit
}

open_stage $::env(ROUTE_IN) {slow fast} 1

source [file join flow lib route_schedule.tcl]
set first $::env(ROUTE_FIRST_PASS)
set last $::env(ROUTE_END_ITER)
set skipped [expr {[info exists ::env(ROUTE_SKIP)] ? $::env(ROUTE_SKIP) : {}}]
set passes [lmap {pass settings} $schedule {
  expr {$pass > 0 && $pass >= $first && $pass <= $last && $pass ni $skipped ? $pass : [continue]}
}]
if {[llength $passes] == 0} {
  error "no passes from $first to $last in the schedule"
}

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -single_step_dr -output_drc [file join $reports route_${round}_drc.rpt] \
  -save_guide_updates -verbose 1
drt::detailed_route_step_drt {*}[dict get $schedule 0]
puts "round $round: opening pass (as pass 0), [drt::detailed_route_num_drvs] violations"
foreach pass $passes {
  if {[drt::detailed_route_num_drvs] == 0} {
    break
  }
  set now [clock seconds]
  drt::detailed_route_step_drt {*}[dict get $schedule $pass]
  puts "round $round: pass $pass, [drt::detailed_route_num_drvs] violations, [expr {[clock seconds] - $now}] s"
}
drt::step_end
puts "round $round: [drt::detailed_route_num_drvs] violations at the end"

check_antennas -report_file [file join $reports route_${round}_antennas.txt]

save_stage $::env(ROUTE_OUT)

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
# initDR_mergeBoundaryPin).
open_stage $::env(ROUTE_IN) {slow fast} 1

# The router's pass schedule from pass 1 on, as in its source: window size,
# offset, maze iterations, shape cost, marker cost, fixed-shape cost, marker
# decay, rip-up mode (1: all, 0: around violations, 2: near violations),
# follow guides. A shape cost of 8 and a marker cost of 32 are the router's
# defaults.
set schedule {
  0  {7  0 3  8  0   8 0.95 1 1}
  1  {7 -2 3  8  8   8 0.95 1 1}
  2  {7 -5 3  8  8   8 0.95 1 1}
  3  {7  0 8  8 32  16 0.95 0 0}
  4  {7 -1 8  8 32  16 0.95 0 0}
  5  {7 -2 8  8 32  16 0.95 0 0}
  6  {7 -3 8  8 32  16 0.95 0 0}
  7  {7 -4 8  8 32  16 0.95 0 0}
  8  {7 -5 8  8 32  16 0.95 0 0}
  9  {7 -6 8  8 32  16 0.95 0 0}
  10 {7  0 8 16 32  24 0.95 0 0}
  11 {7 -1 8 16 32  24 0.95 0 0}
  12 {7 -2 8 16 32  24 0.95 0 0}
  13 {7 -3 8 16 32  24 0.95 0 0}
  14 {7 -4 8 16 32  24 0.95 0 0}
  15 {7 -5 8 16 32  32 0.95 0 0}
  16 {7 -6 8 16 32  32 0.95 0 0}
  17 {7 -3 8  8 32  32 0.95 1 0}
  18 {7  0 8 32 32  32 0.95 0 0}
  19 {7 -1 8 32 32  32 0.95 0 0}
  20 {7 -2 8 32 32  80 0.95 0 0}
  21 {7 -3 8 32 32  80 0.95 0 0}
  22 {7 -4 8 32 32  80 0.95 0 0}
  23 {7 -5 8  8 32  80 0.95 2 0}
  24 {7 -6 8 32 32  80 0.95 0 0}
  25 {5 -2 8  8 32  80 0.95 1 0}
}
set first $::env(ROUTE_FIRST_PASS)
set last $::env(ROUTE_END_ITER)
set passes [lmap {pass settings} $schedule {
  expr {$pass > 0 && $pass >= $first && $pass <= $last ? $pass : [continue]}
}]
if {[llength $passes] == 0} {
  error "no passes from $first to $last in the schedule"
}

set round [string range $::env(ROUTE_OUT) 10 end-4]
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -single_step_dr -output_drc [file join $reports route_${round}_drc.rpt] \
  -save_guide_updates -verbose 1
drt::detailed_route_step_drt {*}[dict get $schedule 0]
puts "round $round: opening pass (as pass 0), [drt::detailed_route_num_drvs] violations"
foreach pass $passes {
  drt::detailed_route_step_drt {*}[dict get $schedule $pass]
  puts "round $round: pass $pass, [drt::detailed_route_num_drvs] violations"
}
drt::step_end
puts "round $round: [drt::detailed_route_num_drvs] violations at the end"

check_antennas -report_file [file join $reports route_${round}_antennas.txt]

save_stage $::env(ROUTE_OUT)

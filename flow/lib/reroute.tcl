source [file join flow $::env(LEVEL) setup.tcl]

# A FURTHER ROUND OF DETAILED ROUTING
# Reads the routed database of the round before (ROUTE_IN) and runs repair
# passes of the detailed router on its wires, ROUTE_FIRST_PASS to
# ROUTE_END_ITER of the router's own pass schedule. In one long run the router
# would start a routed database with three passes that leave routed nets
# alone, and each of those cost about as long as a repair pass of the slice.
# Here the router is stepped instead: one such pass finds the violations of
# the wires as they stand (and routes any net without wires), then the repair
# passes follow with the settings that one long run gives them. A route too
# long for one session is so spread over rounds, each in a process of its own.
open_stage $::env(ROUTE_IN) {slow fast} 1

# The router's pass schedule from pass 3 on, as in its source: window size,
# offset, maze iterations, shape cost, marker cost, fixed-shape cost, marker
# decay, rip-up mode (0: around violations, 2: near violations), follow guides.
# A shape cost of 8 and a marker cost of 32 are the router's defaults.
set schedule {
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
  18 {7  0 8 32 32  32 0.95 0 0}
  19 {7 -1 8 32 32  32 0.95 0 0}
  20 {7 -2 8 32 32  80 0.95 0 0}
  21 {7 -3 8 32 32  80 0.95 0 0}
  22 {7 -4 8 32 32  80 0.95 0 0}
  23 {7 -5 8  8 32  80 0.95 2 0}
  24 {7 -6 8 32 32  80 0.95 0 0}
}
set first $::env(ROUTE_FIRST_PASS)
set last $::env(ROUTE_END_ITER)
set passes [lmap {pass settings} $schedule {
  expr {$pass >= $first && $pass <= $last ? $pass : [continue]}
}]
if {[llength $passes] == 0} {
  error "no repair passes from $first to $last in the schedule"
}

set round [string range $::env(ROUTE_OUT) 10 end-4]
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -single_step_dr -output_drc [file join $reports route_${round}_drc.rpt] \
  -save_guide_updates -verbose 1
# rip-up mode 3: routed nets stay as they are; the pass checks every window
drt::detailed_route_step_drt 7 0 3 8 0 8 0.95 3 1
puts "round $round: [drt::detailed_route_num_drvs] violations on the wires read"
foreach pass $passes {
  drt::detailed_route_step_drt {*}[dict get $schedule $pass]
  puts "round $round: pass $pass, [drt::detailed_route_num_drvs] violations"
}
drt::step_end
puts "round $round: [drt::detailed_route_num_drvs] violations at the end"

check_antennas -report_file [file join $reports route_${round}_antennas.txt]

save_stage $::env(ROUTE_OUT)

source [file join flow $::env(LEVEL) setup.tcl]

# A FURTHER ROUND OF DETAILED ROUTING
# Reads the routed database of the round before (ROUTE_IN) and runs the
# detailed router again up to pass ROUTE_END_ITER. With nets already routed,
# the router keeps their wires in its passes 0 to 2, routes only nets without
# wires, and repairs the violations from pass 3 on, with the same schedule of
# passes as one long run. A route too long for one session is so spread over
# rounds, each in a process of its own.
open_stage $::env(ROUTE_IN) {slow fast} 1

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc [file join $reports route_r[string range $::env(ROUTE_OUT) 10 end-4]_drc.rpt] \
  -save_guide_updates -verbose 1 -droute_end_iter $::env(ROUTE_END_ITER)

check_antennas -report_file [file join $reports route_r[string range $::env(ROUTE_OUT) 10 end-4]_antennas.txt]

save_stage $::env(ROUTE_OUT)

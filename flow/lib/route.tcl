source [file join flow $::env(LEVEL) setup.tcl]

open_stage 5_2_fill.odb {slow fast} 1

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc [file join $reports route_drc.rpt] \
  -save_guide_updates -verbose 1

# Antenna repair on the routed nets, each round followed by another route
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc [file join $reports route_drc.rpt] \
    -save_guide_updates -verbose 1
  incr rounds
}
check_antennas -report_file [file join $reports route_antennas.txt]

save_stage 5_route.odb

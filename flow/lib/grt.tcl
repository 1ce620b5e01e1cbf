source [file join flow $::env(LEVEL) setup.tcl]

open_stage 4_cts.odb {slow fast} 1
set_dont_use $dont_use

# A level may add steps of its own before routing and replace the layer
# adjustments and the hold repair (flow/LEVEL/grt_hooks.tcl)
proc grt_prepare {} {}
proc grt_layer_adjustments {} {
  set_global_routing_layer_adjustment $::signal_layers 0.25
}
proc grt_repair_hold {} {
  repair_timing -hold -hold_margin $::hold_margin
}
set hooks [file join flow $::env(LEVEL) grt_hooks.tcl]
if {[file exists $hooks]} {
  source $hooks
}
grt_prepare

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
grt_layer_adjustments
pin_access
global_route -congestion_iterations 50 -verbose -resistance_aware -critical_nets_percentage 10 \
  -congestion_report_file [file join $reports grt_congestion.rpt]
estimate_parasitics -global_routing

# REPAIR
# Hold repair runs on placement estimates: with routed parasitics each buffer
# is routed again at once, and in the slice that took over 90 minutes for
# 5,299 endpoints. Hold paths are short, so their wires change little. The
# router does not follow netlist changes made on placement estimates, so its
# incremental mode is started ahead of that repair, or legalization then
# meets nets that it does not know (a crash in GlobalRouter::addDirtyNet).
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_last_gasp
global_route -start_incremental
estimate_parasitics -placement
grt_repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file [file join $reports grt_congestion_repair.rpt]
estimate_parasitics -global_routing

# REPORTS
report_worst_slack -max > [file join $reports grt_wns.txt]
report_worst_slack -min >> [file join $reports grt_wns.txt]
report_tns > [file join $reports grt_tns.txt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > [file join $reports grt_paths.txt]
report_checks -path_delay min -group_path_count 5 -digits 1 > [file join $reports grt_hold_paths.txt]
report_vt_mix [file join $reports grt_vt.txt]
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage 5_1_grt.odb

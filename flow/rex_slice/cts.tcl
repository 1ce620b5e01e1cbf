source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib clock.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]
source [file join [file dirname [info script]] .. lib reorder.tcl]

open_stage 3_place.odb {slow fast}
set_dont_use $dont_use

# CLOCK TREE
# Clock wires are estimated on M5, where the trunk runs (19 ohm/um against the
# platform's 51 average)
set_wire_rc -clock -layer M5
repair_clock_inverters
set detached [detach_macro_clocks $macro_clock_pin]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels
attach_macro_clocks $detached clk 0 $macro_clock_reach 0.1 $macro_clock_buffer
repair_clock_nets
set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement
report_clock_tree [file join $reports cts_tree.txt]

# SCAN CHAIN REORDER
reorder_scan_chains $scan_chains [file join $reports cts_scan_chains.txt]
estimate_parasitics -placement

# PORT BUDGETS
# The SDC is read again, now that the tree is built, so its port delays count
# from the registers' mean arrival
set ::clock_tree_built 1
read_constraints $sdc
source [file join $platform_dir setRC.tcl]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# CHECKS
check_constraints [file join $reports cts_constraints.txt]
check_supplies

# REPORTS
report_worst_slack -max > [file join $reports cts_wns.txt]
report_worst_slack -min >> [file join $reports cts_wns.txt]
report_tns > [file join $reports cts_tns.txt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > [file join $reports cts_paths.txt]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > [file join $reports cts_hold_paths.txt]
report_clock_tree [file join $reports cts_tree_repaired.txt]
report_vt_mix [file join $reports cts_vt.txt]
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage 4_cts.odb

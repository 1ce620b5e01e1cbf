source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]

open_stage 2_2_pdn.odb

set swapped [swap_scan_flops $scan_enable $scan_exclude]
global_connect

check_supplies
report_design_area
set handle [open [file join $reports scan.txt] w]
puts $handle "scan flops $swapped"
close $handle
save_stage 2_3_scan.odb

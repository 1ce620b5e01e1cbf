# Flat timing of the top with every slice netlist under it, in OpenSTA.
# Environment: CORNER (SS or FF), MODE (func or shift), TOP_OUT and SLICE_OUT
# (sign-off output folders of chemung_rex and rex_slice), REPORT.
source [file join [file dirname [info script]] .. flow lib platform.tcl]

set corner $::env(CORNER)
set mode $::env(MODE)
set report $::env(REPORT)

proc need {path} {
  if {![file exists $path]} {
    error "missing $path"
  }
  return $path
}

# LIBRARIES
foreach lib [concat [corner_liberty $corner] $macro_liberty] {
  read_liberty [need $lib]
}

# NETLISTS
# The slice netlist defines rex_slice, which the top netlist instantiates
read_verilog [need [file join $::env(SLICE_OUT) layout final.v]]
read_verilog [need [file join $::env(TOP_OUT) layout final.v]]
link_design chemung_rex

# PARASITICS
set slices [get_cells -filter "ref_name == rex_slice" u_slice*]
if {[llength $slices] != 8} {
  error "expected 8 slices, found [llength $slices]"
}
read_spef [need [file join $::env(TOP_OUT) parasitics $corner.spef]]
foreach slice $slices {
  read_spef -path [get_full_name $slice] [need [file join $::env(SLICE_OUT) parasitics $corner.spef]]
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc [need [file join [file dirname [info script]] .. constraints chemung_rex_$mode.sdc]]
set_propagated_clock [all_clocks]

# REPORTS
set handle [open $report w]
puts $handle "mode $mode corner $corner"
puts $handle "setup_wns [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $handle "hold_wns [sta::format_time [sta::worst_slack_cmd min] 1]"
puts $handle "setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $handle "hold_tns [sta::format_time [sta::total_negative_slack_cmd min] 1]"
close $handle
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_checks -path_delay max -through [get_pins u_slice*/*] -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -through [get_pins u_slice*/*] -group_path_count 5 -digits 1 >> $report
puts [exec head -5 $report]

# Flat timing of the top with every slice netlist under it, in OpenSTA.
# Environment: CORNER (SS or FF), MODE (func or shift), TOP_OUT and SLICE_OUT
# (sign-off output folders of chemung_rex and rex_slice), REPORT.
set report $::env(REPORT)
source [file join [file dirname [info script]] flat_read.tcl]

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

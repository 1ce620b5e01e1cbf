source [file join [file dirname [info script]] setup.tcl]

set mode $::env(MODE)
open_netlist [file join $results 1_synth.v]
read_constraints [dict get $sdc_modes $mode]
if {$mode eq "shift"} {
  open_clock_gates
}
check_constraints [file join $reports sdc_$mode.txt]

report_clock_properties
report_worst_slack -max
report_worst_slack -min
puts "Constraints of mode $mode read and checked"

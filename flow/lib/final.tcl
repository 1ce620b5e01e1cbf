source [file join flow $::env(LEVEL) setup.tcl]
source [file join flow lib clock.tcl]

open_stage 5_4_eco.odb {slow fast} 1

# HAND-OFF
# Database and DEF are written before extraction, which drops the router's
# patches
set fill_masters {}
foreach cell $fill_cells {
  foreach flavour {R L SL} {
    lappend fill_masters [regsub {_R$} $cell _$flavour]
  }
}
write_verilog -remove_cells [concat $fill_masters $tap_master] [file join $results 6_final.v]
write_def [file join $results 6_final.def]
save_stage 6_final.odb

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $results 6_final.spef]
read_spef [file join $results 6_final.spef]

# REPORTS
report_worst_slack -max > [file join $reports final_wns.txt]
report_worst_slack -min >> [file join $reports final_wns.txt]
report_tns > [file join $reports final_tns.txt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > [file join $reports final_paths.txt]
report_checks -path_delay min -group_path_count 5 -digits 1 > [file join $reports final_hold_paths.txt]
report_clock_tree [file join $reports final_tree.txt]
report_vt_mix [file join $reports final_vt.txt]
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

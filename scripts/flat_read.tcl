source [file join [file dirname [info script]] .. flow lib platform.tcl]

set corner $::env(CORNER)
set mode $::env(MODE)

# A small test case brings its own SDC folder, slice count and Liberty files
set constraints [file join [file dirname [info script]] .. constraints]
if {[info exists ::env(FLAT_CONSTRAINTS)]} {
  set constraints $::env(FLAT_CONSTRAINTS)
}
set slice_count 8
if {[info exists ::env(FLAT_SLICE_COUNT)]} {
  set slice_count $::env(FLAT_SLICE_COUNT)
}

proc need {path} {
  if {![file exists $path]} {
    error "missing $path"
  }
  return $path
}

# LIBRARIES
set libraries [concat [corner_liberty $corner] $macro_liberty]
if {[info exists ::env(FLAT_LIBERTY)]} {
  set libraries $::env(FLAT_LIBERTY)
}
foreach lib $libraries {
  read_liberty [need $lib]
}

# NETLISTS
# The slice netlist defines rex_slice, which the top netlist instantiates
read_verilog [need [file join $::env(SLICE_OUT) layout final.v]]
read_verilog [need [file join $::env(TOP_OUT) layout final.v]]
link_design chemung_rex

# PARASITICS
set slices [get_cells -filter "ref_name == rex_slice" u_slice*]
if {[llength $slices] != $slice_count} {
  error "expected $slice_count slices, found [llength $slices]"
}
read_spef [need [file join $::env(TOP_OUT) parasitics $corner.spef]]
foreach slice $slices {
  read_spef -path [get_full_name $slice] [need [file join $::env(SLICE_OUT) parasitics $corner.spef]]
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc [need [file join $constraints chemung_rex_$mode.sdc]]
set_propagated_clock [all_clocks]

source [file join flow $::env(LEVEL) setup.tcl]

# ROUTED_STAGE: the last round of detailed routing
set routed [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "5_2_route.odb"}]
open_stage $routed {slow fast} 1

# FILL
# Fill and decap go in after detailed routing, in the gaps that the routed
# cells leave. Each threshold flavour has its own implant, and the placer
# fills a gap beside a cell with fill of the same flavour.
set fill_masters {}
foreach cell $fill_cells {
  foreach flavour {R L SL} {
    lappend fill_masters [regsub {_R$} $cell _$flavour]
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

save_stage 5_3_fill.odb

# Top steps of the global-route stage (sourced by flow/lib/grt.tcl): hold
# repair with the platform's delay cells, as at the tree stage.
source [file join flow lib hold.tcl]

proc grt_repair_hold {} {
  repair_hold_with_delay_cells $::hold_margin
}

# Slice steps of the global-route stage (sourced by flow/lib/grt.tcl).
#
# The tree stage's hold repair put about 10,000 BUFx2 on the database, up to
# seven in a row on each spine_data input into u_ingress.in_data_q, all in the
# port band along the spine edge. The router, which met those buffers only in
# its incremental pass, took their nets up to 100 um into the core and back,
# so that each BUFx2 drove 42 to 44 fF and setup failed by 772 ps on those
# inputs (runs/2026-12-21-slice-route.rst).
#
# So the tree stage's hold buffers are taken out again, and hold is repaired
# with the platform's delay cells (HB1xp67 to HB4xp67) freed: one HB4xp67
# holds as much as three BUFx2. That repair runs before the first global
# route, so that the router places every net, hold buffers too, in its full
# congestion passes. The cells are barred again once hold repair is done, so
# that setup repair does not take them.

set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

proc tree_hold_buffers {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

proc repair_hold_with_delay_cells {} {
  unset_dont_use [get_lib_cells $::hold_delay_cells]
  repair_timing -hold -hold_margin $::hold_margin
  set_dont_use [get_lib_cells $::hold_delay_cells]
}

proc grt_prepare {} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set names [tree_hold_buffers]
  puts "tree-stage hold buffers: [llength $names]"
  # remove_buffers with no names would strip every buffer, the tree's too
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  estimate_parasitics -placement
  repair_hold_with_delay_cells
  detailed_placement
  check_placement
  source [file join $::platform_dir setRC.tcl]
}

proc grt_repair_hold {} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  repair_hold_with_delay_cells
}

# The first detailed-route pass of this global route left 53,635 violations,
# 33,000 of them on M2 (20,880 end-of-line keep-outs) and 10,800 on M3, while
# M4 to M6 carried 27 to 32% of their capacity. More of each M2 and M3 gcell
# is held back, so that global route moves wires up to M4 to M6
# (runs/2026-12-21-slice-signoff.rst).
#
# M4 to M6 keep 0.1. With 0.2 the slice of the wider outline (215.136 um)
# ended its 50 congestion passes with 27 overflows in six gcells at the lower
# left corner of window bank 1, where the low read-data bits of all four
# banks meet the bank's first pins, while M4 to M6 carried 33 to 39% over
# the slice; with 0.1 the first pass had none, at 29 to 33%
# (runs/2026-12-24-slice-throughput.rst, run K).
proc grt_layer_adjustments {} {
  set_global_routing_layer_adjustment M2 0.55
  set_global_routing_layer_adjustment M3 0.45
  set_global_routing_layer_adjustment M4-M6 0.1
}

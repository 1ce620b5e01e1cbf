# Hold repair with the platform's delay cells (HB1xp67 to HB4xp67) freed. The
# platform bars every *xp* cell, these too. One HB4xp67 holds as much as three
# BUFx2, so a path takes fewer cells and nets, which the router then has to
# fit beside the ports. The cells are barred again afterwards, so that setup
# repair does not take them.
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

proc repair_hold_with_delay_cells {margin} {
  unset_dont_use [get_lib_cells $::hold_delay_cells]
  repair_timing -hold -hold_margin $margin
  set_dont_use [get_lib_cells $::hold_delay_cells]
}

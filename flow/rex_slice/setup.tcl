source [file join [file dirname [info script]] .. lib stage.tcl]

set design rex_slice
set sdc constraints/rex_slice_func.sdc
set sdc_modes {func constraints/rex_slice_func.sdc shift constraints/rex_slice_shift.sdc}
set extra_lefs {}
set extra_liberty {}

# FLOORPLAN
set target_utilization 0.56
set aspect_ratio 1.0
# rows start this far inside the south and north edges (two rows)
set core_margin 0.54
# standard-cell band between the spine pins and the near tier (port registers)
set port_band 10.8
# logic between the tables of a facing pair
set engine_column 12.096
# rows are cut this far around every macro
set macro_halo 2.0
set macro_orientations {R0 MY}
set window_bank_pattern {*bank*}

# Spine-edge pins, west to east, in the order of the spine buses
set spine_pins {
  spine_valid spine_tag spine_first spine_last spine_bytes spine_seq spine_data
  credit_row credit_packet
  evt_valid evt_data
  evt_credit
  cfg_valid cfg_addr cfg_wdata
  rst_n
  clk slice_id scan_en test_mode scan_in scan_out
}
set pin_layer M5

# SCAN
set scan_enable scan_en
set scan_exclude {}

# PLACEMENT
set place_density 0.62

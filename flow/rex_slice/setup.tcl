source [file join [file dirname [info script]] .. lib stage.tcl]

set design rex_slice
set sdc constraints/rex_slice_func.sdc
set sdc_modes {func constraints/rex_slice_func.sdc shift constraints/rex_slice_shift.sdc}
set extra_lefs {}
set extra_liberty {}

# FLOORPLAN
set target_utilization 0.56
# Taps, port buffers and placement repair add to the synthesized cells (flops
# counted as scan flops): 12,028 um2 placed against 11,347.5 um2 in the first
# slice placed at this outline's rules
set placement_growth 1.06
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
# chains by clock port, as bits of scan_in and scan_out
set scan_chains {clk {0 1 2 3}}

# PLACEMENT
set place_density 0.62

# CLOCK TREE
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set macro_clock_pin clk
# farthest tree net that an SRAM clock pin may join (um)
set macro_clock_reach 40
set macro_clock_buffer BUFx4f_ASAP7_75t_L
set hold_margin 15

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}

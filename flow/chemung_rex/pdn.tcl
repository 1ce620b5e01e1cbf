source [file join [file dirname [info script]] setup.tcl]

open_stage 2_1_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The top's cells get the slice's grid up to M6. M7 straps cross everything,
# and M8 and M9 carry power alone, with the M9 straps as the block's pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.0
# At 1.6 um straps the VDD drop under slice 0 was 2.51%, just over the top's
# share of 2.5% (runs/2026-12-23-top-route-repair.rst). M8 and M9 carry no
# signals, so their straps go to the deck's widest (2 um, with the 1 um
# spacing of wide metal), and M8 to twice the density. M9 keeps the pitch of
# the chip's bump array, which is fed from it.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default 34 nm spacing break the deck's 45 nm rule, and V8
# arrays need the wider pitch to stay clean in the GDS
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLICE GRID
# Each slice brings its supply pins on M6. The top's M7 straps cross them.
define_pdn_grid -name slices -macro -cells rex_slice -orient $slice_orientations \
  -halo [list $block_halo $block_halo $block_halo $block_halo] -voltage_domains CORE
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid slices -layers {M7 M8}

pdngen

check_supplies
report_design_area
save_stage 2_2_pdn.odb

# Every slice input is launched by a register in the top (the ingress tag
# register, the mid-die spine station, or the configuration and reset
# registers) and every output is captured by one (the station, the collector
# FIFO or ingress) one clk period later. Until flat timing replaces this
# estimate, the wire and logic outside the slice get 45% of the period
# (400 ps) on each side, and the slice keeps the rest for its own port logic.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set slice_inputs [get_ports {rst_n slice_id* spine_* evt_credit cfg_* scan_in*}]
set_input_delay {*}$outside -max 400 $slice_inputs
set_input_delay {*}$outside -min 0 $slice_inputs

set slice_outputs [get_ports {credit_row credit_packet evt_valid evt_data* scan_out*}]
set_output_delay {*}$outside -max 400 $slice_outputs
set_output_delay {*}$outside -min 0 $slice_outputs

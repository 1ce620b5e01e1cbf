# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DELAYS
# Every delay on the timed paths is assigned in round figures, so that the
# budgets can be worked out by hand; the parasitics have no resistance
source [file join [file dirname [info script]] delays.tcl]

# The scan route into u_slice1's spine_data[1] is longer in shift, so that the
# input budget must come from the worse mode
set_assigned_delay -net -from u_repeat1_2/Y -to u_slice1/u_in_data1/A 40

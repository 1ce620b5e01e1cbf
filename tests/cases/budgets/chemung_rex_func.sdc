# CLOCK
create_clock -name clk -period 888.9 [get_ports clk]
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

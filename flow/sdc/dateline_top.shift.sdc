# Dateline-EC top, scan shift

source /opt/signoff/sdc.tcl

# Shift clock on both clock ports
create_clock -name scan_clk -period 10000 [get_ports {clk s_axil_aclk}]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Skew between the two clock ports
# The ports may arrive 20 ps apart. A late source latency of 20 ps counts
# that on every path from one port's tree to the other's, and reconvergence
# pessimism removal takes it off again where a path stays within one port.
set_clock_latency -source -early 0 [get_clocks scan_clk]
set_clock_latency -source -late 20 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Every port at 4 ns from the tester
set shift [at_mean_arrival scan_clk]
set_input_delay {*}$shift -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$shift -min 0 [all_inputs -no_clocks]
set_output_delay {*}$shift -max 4000 [all_outputs]
set_output_delay {*}$shift -min 0 [all_outputs]

# Dateline-EC lane, scan shift

# Shift clock, on the core clock port
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# On-chip variation, and 10% on the macros, which have a typical view only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Drivers and loads
if {![info exists ::sdc_without_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets
# The top passes scan_in from its port, 4 ns outside, through at most about 0.5 ns of its own buffered wire, and
# scan_out likewise, so half the shift period outside the lane covers both. The scan enable is an ordinary input
# here, a buffer tree that settles within the cycle, and the functional ports keep their paths into the flip-flops.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set budget 5000

# Reset, intake beats and table writes (north edge)
set_input_delay {*}$outside -max $budget [get_ports {rst_n in_* tbl_*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n in_* tbl_*}]

# Events (north edge)
set_output_delay {*}$outside -max $budget [get_ports stat_*]
set_output_delay {*}$outside -min 0 [get_ports stat_*]

# Fragment link (south edge)
set_input_delay {*}$outside -max $budget [get_ports frag_grant]
set_input_delay {*}$outside -min 0 [get_ports frag_grant]
set_output_delay {*}$outside -max $budget [get_ports {frag_ready* frag_valid frag_data* frag_last frag_state}]
set_output_delay {*}$outside -min 0 [get_ports {frag_ready* frag_valid frag_data* frag_last frag_state}]

# Scan (north edge)
set_input_delay {*}$outside -max $budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

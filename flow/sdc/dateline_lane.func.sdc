# Dateline-EC lane, functional mode

# Core clock
create_clock -name clk -period 937.5 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Hold the scan enable low, because in functional mode every scan multiplexer and clock-gate test input is idle
set_case_analysis 0 [get_ports scan_en]

# On-chip variation, and 10% on the macros, which have a typical view only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Drivers and loads
# Every input is driven and every output captured by a channel register of the top, buffered on its way along the
# north or south channel. The views are written without drivers, because write_timing_model adds the driver's delay
# to every arc.
if {![info exists ::sdc_without_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets
# A lane port and the channel register that drives or captures it form one segment of T - U = 937.5 - 28 = 909.5 ps.
# The top's part is the register's clock-to-output or setup (about 60 ps at SS), up to 160 um of buffered channel
# wire to the far end of the lane (about 150 ps) and the difference between its register clock and the lane's mean
# clock arrival, which the top balances to within about 50 ps. That is about 260 ps, so half the period (469 ps)
# outside the lane leaves the top over 200 ps of margin and the lane 440 ps from its pin to its first register.
# The earliest outside arrival is taken as the clock edge itself, so every port register is hold-checked.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget 469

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

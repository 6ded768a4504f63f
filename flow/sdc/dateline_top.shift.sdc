# Dateline-EC top, scan shift

source /opt/signoff/sdc.tcl

# Shift clock on the core clock port
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Shift clock on the register clock port
# The tester drives both clock ports from one clock, so the register port's
# clock is generated from the core port's, undivided, as in functional mode.
# The timer finds no path from clk to this port and warns about it (STA-1062).
create_generated_clock -name scan_axil_clk -source [get_ports clk] -divide_by 1 [get_ports s_axil_aclk]
set_clock_uncertainty -setup 28 [get_clocks scan_axil_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_axil_clk]

# Paths between the clocks
# The two clock ports may arrive 20 ps apart. Paths between the clocks, such as
# a chain that passes a lock-up latch from one tree to the other, take the
# clocks' own figures plus those 20 ps, in both directions.
set_clock_uncertainty -setup 48 -from [get_clocks scan_clk] -to [get_clocks scan_axil_clk]
set_clock_uncertainty -setup 48 -from [get_clocks scan_axil_clk] -to [get_clocks scan_clk]
set_clock_uncertainty -hold 30 -from [get_clocks scan_clk] -to [get_clocks scan_axil_clk]
set_clock_uncertainty -hold 30 -from [get_clocks scan_axil_clk] -to [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at each clock's registers
set core [at_mean_arrival scan_clk]
set registers [at_mean_arrival scan_axil_clk]

# Core ports, 4 ns from the tester
set core_inputs [get_ports -filter "direction == input" {s_axis_* m_axi_* rst_n scan_en scan_in*}]
set core_outputs [get_ports -filter "direction == output" {s_axis_* m_axi_* scan_out*}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# AXI4-Lite slave and interrupt, 4 ns from the tester
set slave_inputs [get_ports -filter "direction == input" {s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r* s_axil_aresetn}]
set slave_outputs [get_ports -filter "direction == output" {s_axil_* irq}]
set_input_delay {*}$registers -max 4000 $slave_inputs
set_input_delay {*}$registers -min 0 $slave_inputs
set_output_delay {*}$registers -max 4000 $slave_outputs
set_output_delay {*}$registers -min 0 $slave_outputs

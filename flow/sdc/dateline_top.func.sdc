# Dateline-EC top, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 937.5 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Register clock
# The SoC divides s_axil_aclk from the core clock outside the block, so the
# timer finds no path from clk to this port and warns about it (STA-1062).
create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 2 [get_ports s_axil_aclk]
set_clock_uncertainty -setup 56 [get_clocks axil_clk]
set_clock_uncertainty -hold 10 [get_clocks axil_clk]

# Paths between the clocks
# The two clock ports may arrive 20 ps apart. Paths between the clocks take the
# larger of the two clocks' figures plus those 20 ps, in both directions.
set_clock_uncertainty -setup 76 -from [get_clocks clk] -to [get_clocks axil_clk]
set_clock_uncertainty -setup 76 -from [get_clocks axil_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 30 -from [get_clocks clk] -to [get_clocks axil_clk]
set_clock_uncertainty -hold 30 -from [get_clocks axil_clk] -to [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan enable held off
# scan_en drives a buffer tree with no register, and is 0 in functional mode.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports -filter "direction == output" s_axis_*]
set_load 10 [get_ports -filter "direction == output" m_axi_*]
set_load 5 [get_ports -filter "direction == output" s_axil_*]
set_load 5 [get_ports irq]
set_load 10 [get_ports scan_out*]

# Budgets count from the mean clock arrival at the registers
set core [at_mean_arrival clk]
set registers [at_mean_arrival axil_clk]

# Latent stream, west edge
set stream_inputs [get_ports -filter "direction == input" s_axis_*]
set stream_outputs [get_ports -filter "direction == output" s_axis_*]
set_input_delay {*}$core -max 420 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 420 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# Write master, east edge
set master_inputs [get_ports -filter "direction == input" m_axi_*]
set master_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$core -max 470 $master_inputs
set_input_delay {*}$core -min 0 $master_inputs
set_output_delay {*}$core -max 470 $master_outputs
set_output_delay {*}$core -min 0 $master_outputs

# Core reset and scan ports
set core_inputs [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$core -max 470 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 470 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# AXI4-Lite slave and interrupt, east edge
set slave_inputs [get_ports -filter "direction == input" {s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r* s_axil_aresetn}]
set slave_outputs [get_ports -filter "direction == output" {s_axil_* irq}]
set_input_delay {*}$registers -max 750 $slave_inputs
set_input_delay {*}$registers -min 0 $slave_inputs
set_output_delay {*}$registers -max 750 $slave_outputs
set_output_delay {*}$registers -min 0 $slave_outputs

# Dateline-EC top level, limits from the specification
kind = "block"
kit = "asap7"
cells = 32000                       # twice the planned 16,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0                   # the top's share of 3% per rail; each lane has 1%

[routing]
top_layer = "M7"                    # signals to M7 at the top
top_supply_layer = "M9"             # M8 and M9 carry power only

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9375                  # 1,066.7 MHz
uncertainty_ns = [0.010, 0.028]

# AXI4-Lite clock, divided by two from the core clock
[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 1.875                   # 533.3 MHz
uncertainty_ns = [0.010, 0.056]

# Scan shift, on both clock ports
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0                    # 100 MHz
uncertainty_ns = [0.010, 0.028]

# Latent stream, NPU port adjacent
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Write master, NoC port farther
[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# AXI4-Lite and its interrupt
[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Core clock, reset and scan pins in functional mode
[[timing.port]]
name = ["clk", "rst_n", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Shift clock on the AXI4-Lite clock port, where shift defines one of its own
# so that the skew between the two clock ports counts only between their trees
[[timing.clock]]
name = "scan_axil_clk"
modes = ["shift"]
period_ns = 10.0                    # 100 MHz
uncertainty_ns = [0.010, 0.028]
optional = true

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Sustained throughput, from the top testbench's workload run
[[goal]]
figure = "bench_gsymbols_per_s"
min = 6.39                          # six lanes at one symbol a cycle, 6.4 G symbols/s

# Outline from the lanes at 53% utilization, the 12 um channels and the end regions (RTL freeze)
[[goal]]
figure = "die_area_um2"
max = 143000

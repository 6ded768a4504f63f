# Dateline-EC lane partition, limits from the specification
kind = "block"
kit = "asap7"
cells = 48000                       # twice the planned 24,000 cells of one lane

[limits]
ir_drop_pct = 1.0                   # the lane's share of 3% per rail; the top has 2%

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_128x64 = 1.5

[routing]
top_layer = "M6"                    # signals to M6 in partitions

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9375                  # 1,066.7 MHz
uncertainty_ns = [0.010, 0.028]

# Scan shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0                    # 100 MHz
uncertainty_ns = [0.010, 0.028]

# Lane latency, symbol-buffer read to FIFO write, from the lane testbench
[[goal]]
figure = "bench_latency_cycles"
max = 12

# Outline at 53% utilization, placed with scan flip-flops (RTL freeze)
[[goal]]
figure = "die_area_um2"
max = 17900

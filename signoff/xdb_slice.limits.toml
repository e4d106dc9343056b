# Alvar-XDB link partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000                       # twice the partition's 24,000 planned cells

[limits]
ir_drop_pct = 1.0                   # partition share of the 3% per rail; 2.0% at the top

[routing]
top_layer = "M5"

# Clocks, by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 0.9997                  # 1 GHz plus 300 ppm
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: the partition's placed cells at 58% utilization
[[goal]]
figure = "die_area_um2"
max = 4850

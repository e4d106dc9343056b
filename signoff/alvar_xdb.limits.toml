# Alvar-XDB top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 32000                       # twice the top's own 16,000 planned cells

[limits]
ir_drop_pct = 2.0                   # top share of the 3% per rail; 1.0% inside each partition

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 4.0      # every SRAM is active at full load

# Clocks, by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rx_clk_*"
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

# Port budgets, by interface
[[timing.port]]
name = "phy_rx_data_*"
modes = ["func"]
input_ns = [0.35, 0.35]
against = "pin"                     # the PHY launches 350 ps after rx_clk at the pin

[[timing.port]]
name = "phy_tx_data_*"
modes = ["func"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "egress_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ingress_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput and ack latency of the workload run
[[goal]]
figure = "bench_tx_flits_per_1024_cycles"
min = 1023

[[goal]]
figure = "bench_rx_flits_per_1024_cycles"
min = 1023

[[goal]]
figure = "bench_max_ack_latency_cycles"
max = 16

# Outline at RTL freeze: the partitions at 58% and the top's own cells and SRAMs at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 64000

# Piemontite-CLU top (clu_top): the specification's limits

kind = "block"
kit = "ihp-sg13g2"
cells = 26000                  # twice the top's own estimate of 13,000

[limits]
ir_drop_pct = 1.0              # of the 1.6% at full load that is 2% at 1.25 times it

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Core clock, partitions on and off
[[timing.clock]]
name = "clk"
modes = ["func", "sum_only"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# APB clock, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func", "sum_only"]
period_ns = 33.333
uncertainty_ns = [0.05, 0.25]

# Scan shift at 25 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Cell link, west edge
[[timing.port]]
name = ["cell_*"]
modes = ["func", "sum_only"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

# Cluster link, east edge
[[timing.port]]
name = ["cluster_*"]
modes = ["func", "sum_only"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# Tower-sum pass-through, distant neighbours
[[timing.port]]
name = ["tsum_*"]
modes = ["func", "sum_only"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
load_ff = 20

# APB, 45% of its period
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func", "sum_only"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# Every port in scan shift, 40% of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads, every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput, from the sustained workload run
[[goal]]
figure = "bench_event_cycles"
max = 640

# Longest single event of the sustained workload, any cell order
[[goal]]
figure = "bench_event_cycles_longest"
max = 640

# Outline at RTL freeze: four partition outlines, channels and a spine that
# may grow by about 100 um from its 499 um for routing
[[goal]]
figure = "die_area_um2"
max = 13200000

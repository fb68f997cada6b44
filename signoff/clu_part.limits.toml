# Piemontite-CLU partition (clu_part): the specification's limits

kind = "block"
kit = "ihp-sg13g2"
# Planned size corrected at the first synthesis: 56,683 logic cells at
# LANES = 4, against the first estimate of 17,000, which predates the credit
# of every cell to its nearest merged mode (32 distance units a partition).
cells = 57000

[limits]
ir_drop_pct = 0.6              # of the 1.6% at full load that is 2% at 1.25 times it

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# Scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Outline at RTL freeze, sized at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 2470000

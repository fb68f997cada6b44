# ============================================================
# clu_top_common.sdc
# Environment and clock crossings of clu_top
# ============================================================

# ------------------------------------------------------------
# Uncertainty and derates
# ------------------------------------------------------------

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports tsum_out*]

# ------------------------------------------------------------
# Register handshake between pclk and clk
# ------------------------------------------------------------

# The APB request crosses into clk through a two-flop synchroniser, and the
# held address and write data are sampled only after it. One clk period
# bounds every pclk to clk path, well inside the two synchroniser cycles.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# Hold has no meaning between the two unrelated clocks of the handshake.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The acknowledge crosses back into pclk through a two-flop synchroniser, and
# the held read data is sampled only after it. One clk period bounds every
# clk to pclk path, far inside the two pclk synchroniser cycles.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# Hold has no meaning between the two unrelated clocks of the handshake.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

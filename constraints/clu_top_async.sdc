# ============================================================
# clu_top_async.sdc
# Asynchronous inputs of clu_top outside scan shift
# ============================================================

# The board's rail-good level is asynchronous and enters through a two-flop
# synchroniser in power_ctrl. Its wire is bounded to one clk period.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports vddp_good]

# An asynchronous level has no hold requirement.
set_false_path -hold -from [get_ports vddp_good]

# The core reset asserts asynchronously and is released through reset_sync.
# Its wire to the synchroniser and the test bypass is bounded to one clk period.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]

# An asynchronous reset has no hold requirement at its pin.
set_false_path -hold -from [get_ports rst_n]

# The APB reset asserts asynchronously on the pclk side of the handshake.
# Its wire is bounded to one clk period.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports presetn]

# An asynchronous reset has no hold requirement at its pin.
set_false_path -hold -from [get_ports presetn]

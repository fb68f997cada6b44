# ============================================================
# clu_top_flow.sdc
# clu_top for placement and repair, scan enable free
# ============================================================

set constraints [file dirname [info script]]

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------

create_clock -name clk  -period 8.333  [get_ports clk]
create_clock -name pclk -period 33.333 [get_ports pclk]

source [file join $constraints clu_top_common.sdc]
source [file join $constraints clu_top_async.sdc]
source [file join $constraints clu_top_ports.sdc]

# ------------------------------------------------------------
# Test controls
# ------------------------------------------------------------

# Placement and repair time the functional paths, with test_mode low as in
# operation; scan shift is timed in its own mode.
set_case_analysis 0 [get_ports test_mode]

# scan_en stays free, so that the scan paths are sized and later get hold
# repair at the core period.
set_input_delay {*}$core_clock -max 3.4 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]

# scan_en also reaches the pclk chain, which takes it against pclk.
set_input_delay {*}$apb_clock -max 13.4 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_clock -min 0.0  -add_delay [get_ports scan_en]

# Each chain takes scan_en against its own clock. Against the other clock,
# the bound of the handshake would count the clk tree's latency, which the
# input delay carries after the tree, as wire delay.
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]

# As above, for the core chains against the pclk budget.
set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]

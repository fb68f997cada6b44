# ============================================================
# clu_top_func.sdc
# clu_top with the partitions on
# ============================================================

set constraints [file dirname [info script]]

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------

create_clock -name clk  -period 8.333  [get_ports clk]
create_clock -name pclk -period 33.333 [get_ports pclk]

# ------------------------------------------------------------
# Test controls
# ------------------------------------------------------------

# Functional operation holds test_mode low.
set_case_analysis 0 [get_ports test_mode]

# Functional operation holds scan_en low.
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints clu_top_common.sdc]
source [file join $constraints clu_top_async.sdc]
source [file join $constraints clu_top_ports.sdc]

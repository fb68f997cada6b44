# ============================================================
# clu_top_shift.sdc
# clu_top in scan shift
# ============================================================

set constraints [file dirname [info script]]

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------

create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

# ------------------------------------------------------------
# Test controls
# ------------------------------------------------------------

# Scan shift runs with test_mode high.
set_case_analysis 1 [get_ports test_mode]

# Scan shift runs with scan_en high.
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints clu_top_common.sdc]

# The bounds of clu_top_async.sdc stay out of shift. Test mode passes rst_n
# and presetn straight to the registers' reset pins, so the tester drives
# them, and vddp_good, as shift-clock inputs within the port budget below.

# ------------------------------------------------------------
# Every port, 40% of the shift period
# ------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival pclk]

set apb_inputs  [get_ports {presetn psel penable pwrite paddr* pwdata* scan_in[19]}]
set apb_outputs [get_ports {prdata* pready pslverr scan_out[19]}]
set core_inputs [delete_from_list [all_inputs] [get_ports {clk pclk}]]
set core_inputs [delete_from_list $core_inputs $apb_inputs]
set core_outputs [delete_from_list [all_outputs] $apb_outputs]

set_input_delay  {*}$core_clock -max 16.0 $core_inputs
set_input_delay  {*}$core_clock -min 0.0  $core_inputs
set_output_delay {*}$core_clock -max 16.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0  $core_outputs
set_input_delay  {*}$apb_clock  -max 16.0 $apb_inputs
set_input_delay  {*}$apb_clock  -min 0.0  $apb_inputs
set_output_delay {*}$apb_clock  -max 16.0 $apb_outputs
set_output_delay {*}$apb_clock  -min 0.0  $apb_outputs

# scan_en also reaches the pclk chain
set_input_delay  {*}$apb_clock -max 16.0 -add_delay [get_ports scan_en]
set_input_delay  {*}$apb_clock -min 0.0  -add_delay [get_ports scan_en]

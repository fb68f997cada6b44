# ============================================================
# clu_top_sum_only.sdc
# clu_top with the partition rail off
# ============================================================

set constraints [file dirname [info script]]

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------

create_clock -name clk  -period 8.333  [get_ports clk]
create_clock -name pclk -period 33.333 [get_ports pclk]

# ------------------------------------------------------------
# Test controls and clamps
# ------------------------------------------------------------

# Functional operation holds test_mode low.
set_case_analysis 0 [get_ports test_mode]

# Functional operation holds scan_en low.
set_case_analysis 0 [get_ports scan_en]

# Clamp register
# The register behind every clamp's enable, found from the partitions'
# outputs through the clamps and the logic ahead of their enables
set partitions [get_cells -filter "ref_name == clu_part" *]
set clamp_inputs [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $partitions -filter "direction == output"]] -filter "direction == input"]
set pending [get_pins -of_objects [get_cells -of_objects $clamp_inputs] -filter "lib_pin_name == B"]
set visited {}
set clamp_register {}
while {[llength $pending]} {
  set pending [lassign $pending pin]
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    if {[get_full_name $cell] in $visited} continue
    lappend visited [get_full_name $cell]
    if {[string match "sg13g2_*df*" [get_property $cell ref_name]]} {
      lappend clamp_register $driver
    } else {
      lappend pending {*}[get_pins -of_objects $cell -filter "direction == input"]
    }
  }
}

# The partition rail is off in sum_only, so power_ctrl holds the clamps
# closed: its clamp register stays 0, every partition output reads 0 at the
# clamps, and no path from a partition reaches the top's logic.
set_case_analysis 0 $clamp_register

source [file join $constraints clu_top_common.sdc]
source [file join $constraints clu_top_async.sdc]
source [file join $constraints clu_top_ports.sdc]

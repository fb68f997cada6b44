# ============================================================
# clock_slew.tcl
# Register clock pins' slew at the typical corner
# ============================================================

# Run by eco_stage.tcl in an openroad process of its own, since the stage's
# timer holds the slow and fast corners only. Reads a copy of the stage's
# database, the typical Liberty files and the stage's nominal extraction,
# and writes one line for each register clock pin whose slew exceeds
# CLOCK_SLEW_LIMIT (ns): the pin, its slew in ns, the net that drives it.
# Every register clock pin is counted, and the count is the file's last line,
# so that the stage can tell a complete list from a cut one.

foreach lib $::env(CLOCK_SLEW_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_SLEW_DB)
read_spef $::env(CLOCK_SLEW_SPEF)
set ::clock_tree_built 1
source $::env(CLOCK_SLEW_SDC)
set_propagated_clock [all_clocks]

set limit  $::env(CLOCK_SLEW_LIMIT)
set handle [open $::env(CLOCK_SLEW_OUT) w]
set count  0
set over   0
set worst  0.0
# The flops' clock pins: the partitions' clock pins and the clock gates'
# are left out, as the sign-off command's check leaves them out
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![string match "sg13g2_*" [get_property [get_cells -of_objects $pin] ref_name]]} continue
  incr count
  set slew [get_property $pin slew_max]
  if {$slew eq ""} continue
  if {$slew > $worst} { set worst $slew }
  if {$slew > $limit} {
    incr over
    puts $handle [list [get_full_name $pin] $slew [get_full_name [get_nets -of_objects $pin]]]
  }
}
puts $handle [list count $count $over $worst]
close $handle
puts [format "Register clock pins: %d, %d over %.3f ns at typical, worst %.4f ns" $count $over $limit $worst]

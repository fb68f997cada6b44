# ============================================================
# post_global_route.tcl
# Antenna diodes and reports after global routing
# ============================================================

# Hold buffers and the antenna repair come after the stage's own design
# repair. A repair here on the routed estimate fixed 36 slew, 68 fanout
# and 26 capacitance misses with 177 buffers, but the incremental routing
# of those nets had not ended after 15 minutes (run T6), so the stage only
# reports them, and the routed database's repair follows detailed routing.
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ------------------------------------------------------------
# Antenna repair
# ------------------------------------------------------------

# The antenna repairs may add diodes to the partition-output nets, so the
# hold from the floorplan ends here and the routed stage's repair sets it
# again.
set block [ord::get_db_block]
set released 0
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    incr released
  }
}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    incr released
  }
}
utl::info FLW 986 "Repair hold taken off $released nets and clamps."

# Diodes only, with margin
# The stock repair's jumpers took 557 nets up a layer in run T6, and their
# incremental routing detoured long nets on small drivers, up to 972 um
# with 7.3 ns of slew, so setup on the routed estimate fell from -0.024
# to -5.22 ns. Diodes leave the wires in place, and the margin leaves
# fewer violations for the rounds after detailed routing, each of which
# reroutes the top for about 25 minutes.
repair_antennas -diode_only -ratio_margin 30 -iterations 5
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

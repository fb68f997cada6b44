# ============================================================
# post_global_route.tcl
# Repair rounds on the routed estimate, antenna diodes, reports
# ============================================================

# A held net refuses a diode (ODB-0373) and global routing may not rip it
# up, so the hold from the floorplan is lifted for routing and the antenna
# repair, and set again for each timing repair.
proc release_holds {} {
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
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ------------------------------------------------------------
# Repair rounds
# ------------------------------------------------------------

# The stage's own repair is off (SKIP_INCREMENTAL_REPAIR), since it routes
# the repaired nets incrementally, which detoured them through the crowded
# histogram: in run T10 a repair to -0.076 ns read -3.252 ns (TNS -203.9 ns)
# once its nets were routed incrementally, and -1.517 ns (TNS -34.7 ns)
# when the same netlist was routed afresh. Each round repairs on the routed
# estimate and then routes the whole top again. The rounds go on until
# setup meets on the routed estimate, at most five times (about five
# minutes each): run T23 stopped at -0.093 ns after one round under the
# earlier rule of 0.1 ns, and its extracted wiring then read -0.476 ns. The
# rest is left to the repair on the extracted wiring (eco.tcl).
for {set round 1} {$round <= 5} {incr round} {
  source [file join [file dirname [info script]] clamp_hold.tcl]

  # The holds count as edits, and repair stops on them (EST-0104) until an
  # estimate from placement clears them, so the routed estimate is made
  # again after one.
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
  repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -repair_tns $::env(TNS_END_PERCENT) -verbose
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  utl::info FLW 988 "Placement violations after repair round $round: [check_placement -verbose]."
  release_holds

  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_round_$round.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
  set setup [sta::worst_slack_cmd max]
  utl::info FLW 995 [format "Repair round %d, routed afresh: setup %.3f ns, TNS %.3f ns, hold %.3f ns." \
    $round [expr {$setup * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}]]
  if {$setup >= 0.0} break
}

# ------------------------------------------------------------
# Antenna diodes
# ------------------------------------------------------------

# Diodes only, with margin
# The stock repair's jumpers took 557 nets up a layer in run T6, and their
# incremental routing detoured long nets on small drivers, up to 972 um
# with 7.3 ns of slew, so setup on the routed estimate fell from -0.024
# to -5.22 ns. Diodes leave the wires in place, and the margin leaves
# fewer violations for the rounds after detailed routing, each of which
# reroutes the top for about 25 minutes. Their own incremental routing
# still costs setup (-0.493 to -1.405 ns in run T10), but diodes placed
# ahead of each fresh routing did worse (-1.321 ns, TNS -40.7 ns, in run
# T11).
repair_antennas -diode_only -ratio_margin 30 -iterations 5
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -placement
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

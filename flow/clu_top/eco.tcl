# ============================================================
# eco.tcl
# Repair of the routed top on its extracted wiring
# ============================================================

# Sourced after detailed routing and its antenna rounds, in the same
# session. Loaded again from 5_2_route.odb, the routing stops the router on
# wires that it can't read back (DRT-1010 on pin access wires, tried on the
# partition's database), while the router of this session knows its own
# wires. Nets that the repair changes are routed again, and the rest of the
# wiring stays as it was.
set block [ord::get_db_block]
orfs_write_db $::env(RESULTS_DIR)/5_2_route_before_eco.odb

# Diodes for the stricter antenna deck, ahead of the repair, which then
# times the rerouted nets on their extracted wiring
source [file join [file dirname [info script]] strict_diodes.tcl]
strict_diode_rounds before 2

source [file join [file dirname [info script]] eco_repair.tcl]
set changed $::eco_changed

dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 989 "Nets routed again after the repair: [dict size $changed]."
reserve_check "Route stage's repair"
if {[info exists ::env(TOP_ROUTE_PROBE)] && $::env(TOP_ROUTE_PROBE) ne ""} {
  source [file join [file dirname [info script]] route_probe.tcl]
  route_probe_before $changed
}

# Incremental routing can't move the nets that it keeps, and in run T28 the
# 1,821 changed nets ended with congestion (GRT-0116), which stopped the
# stage; the detailed router clears what is left.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set_thread_count $::env(NUM_CORES)
if {[info exists ::env(TOP_ROUTE_PROBE)] && $::env(TOP_ROUTE_PROBE) ne ""} {
  route_probe_after
}

# OpenROAD's antenna repair below routes its diodes' nets with an
# incremental global routing of its own. Without -allow_congestion that
# routing marks its guides congested where the repair's nets left
# overflow, and the detailed router refuses such guides: run T29 stopped so
# (GRT-0015, 26 diodes, then DRT-0352). With it the guides go to the
# detailed router, which clears the overflow as it did for the repair's
# nets, and the route and antenna checks of sign-off judge the result.
#
# The antenna repair below connects diodes, which a held net refuses
# (ODB-0373), so the hold ends with the repair.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# ------------------------------------------------------------
# Detailed routing of the changed nets
# ------------------------------------------------------------

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt \
                  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
if {[dict size $changed]} {
  detailed_route {*}$route_args

  set rounds 0
  while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas -allow_congestion
    detailed_route {*}$route_args
    incr rounds
  }
}

# ------------------------------------------------------------
# Diodes for the stricter antenna deck
# ------------------------------------------------------------

# The nets that the repair added or changed
if {[strict_diode_rounds after $::env(STRICT_ANTENNA_ROUNDS)]} {
  # The rerouted nets are held to OpenROAD's own antenna check once more
  set rounds 0
  while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas -allow_congestion
    detailed_route {*}$route_args
    incr rounds
  }
}

# The repaired top extracted again, as a record of what the repair gained
eco_extract 5_2_route_eco_after
eco_report "Routed again after the repair"
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3

# ------------------------------------------------------------
# Net names
# ------------------------------------------------------------

# Verilog can't hold a net and an instance of one name, and run T7 gave its
# clamp enable buffers' output nets their buffers' names.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
utl::info FLW 990 "Nets renamed apart from instances: $renamed."


# ============================================================
# route_probe.tcl
# What the route stage hands to its incremental global routing
# ============================================================

# Sourced by eco.tcl when TOP_ROUTE_PROBE is set, to compare two runs of
# the route stage: it writes the database just before the incremental
# routing of the repair's nets, the changed nets with their database ids
# and memory addresses (from the Tcl handle) in the order of the addresses,
# which is the order in which OpenROAD's router visits them, and the route
# guides after the routing. TOP_ROUTE_PROBE = stop ends the stage there.

proc route_probe_before {changed} {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_probe_before_grt.odb
  set rows {}
  dict for {name net} $changed {
    if {![regexp {^_([0-9a-f]+)_p_odb__dbNet$} $net -> address]} {
      utl::error FLW 909 "Unread net handle $net."
    }
    # SWIG writes the pointer's bytes in memory order, lowest byte first
    set value 0
    foreach {high low} [lreverse [split $address ""]] {
      set value [expr {$value * 256 + [scan "$low$high" %x]}]
    }
    lappend rows [list $value [$net getId] $name]
  }
  set handle [open $::env(REPORTS_DIR)/5_2_route_probe_nets.txt w]
  puts $handle "# rank id name, in the order of the nets' addresses"
  set rank 0
  foreach row [lsort -integer -index 0 $rows] {
    puts $handle "$rank [lindex $row 1] [lindex $row 2]"
    incr rank
  }
  close $handle
  utl::info FLW 909 "Probe: [llength $rows] changed nets listed by address."
}

proc route_probe_after {} {
  write_guides $::env(RESULTS_DIR)/5_2_route_probe_after_grt.guide
  if {$::env(TOP_ROUTE_PROBE) eq "stop"} {
    utl::info FLW 909 "Probe: stopped after the incremental routing."
    exit
  }
}

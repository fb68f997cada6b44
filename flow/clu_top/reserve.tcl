# ============================================================
# reserve.tcl
# Database slots for the nets and cells that a later repair adds
# ============================================================

# OpenROAD's incremental global router keeps the nets that an edit touches in
# a set ordered by the nets' memory addresses (std::set<odb::dbNet*>, as the
# openroad binary's own wrapper types give it) and routes them again in that
# order. A net that the repair adds takes its address from a database page
# that is allocated when the net is made; after the multithreaded detailed
# router has run, where such a page lands in the heap depends on how the
# router's threads freed their memory, so the order of the new nets among
# the old ones may change from run to run. Runs T30 and T33 ran the route
# stage from one database at one thread count, agreed to the end of the
# repair, and then parted at the incremental routing of its 1,821 changed
# nets (598,108 route guides against 598,104). With the reserve, runs T34
# and T35 handed that routing their changed nets in one order of
# addresses (route_probe.tcl), but still parted there, on 37 other nets
# that the repair at 8 threads had left without wires; the repair now runs
# at one thread (eco_repair.tcl). Whether the order of addresses differed
# without the reserve was not measured.
#
# Sourced right after the database is read, before any multithreaded step,
# this makes and then destroys TOP_RESERVE_SLOTS nets and as many cells.
# The database keeps the freed slots and hands them out again, last freed
# first, so the nets and cells that the repair adds take addresses that
# were allocated in the same order in every run. reserve_check reports
# whether the repair stayed within the reserve.

proc reserve_slots {} {
  set block  [ord::get_db_block]
  set count  $::env(TOP_RESERVE_SLOTS)
  set master [[ord::get_db] findMaster $::env(TOP_RESERVE_MASTER)]
  if {$master eq "NULL"} {
    utl::error FLW 906 "No master $::env(TOP_RESERVE_MASTER) for the reserve."
  }
  set nets  {}
  set insts {}
  for {set i 0} {$i < $count} {incr i} {
    lappend nets  [odb::dbNet_create $block "reserve_net_$i"]
    lappend insts [odb::dbInst_create $block $master "reserve_cell_$i"]
  }
  set ::reserve_last_net  [[lindex $nets end] getId]
  set ::reserve_last_inst [[lindex $insts end] getId]
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  foreach inst $insts {
    odb::dbInst_destroy $inst
  }
  utl::info FLW 907 "Reserved $count net and cell slots, up to net id $::reserve_last_net and cell id $::reserve_last_inst."
}

# Nets and cells made beyond the reserve took fresh pages, whose order is
# not fixed: the step may then not repeat.
proc reserve_check {label} {
  set block [ord::get_db_block]
  set nets 0
  foreach net [$block getNets] {
    if {[$net getId] > $::reserve_last_net} { incr nets }
  }
  set insts 0
  foreach inst [$block getInsts] {
    if {[$inst getId] > $::reserve_last_inst} { incr insts }
  }
  if {$nets || $insts} {
    utl::warn FLW 908 "$label: $nets nets and $insts cells beyond the reserve; this step may not repeat."
  } else {
    utl::info FLW 908 "$label: every new net and cell within the reserve."
  }
}

reserve_slots

# ============================================================
# eco_repair.tcl
# Repair of the routed top on its extracted wiring, at each corner
# ============================================================

# Sourced by eco.tcl in the detailed-routing session. Extracts the routed
# wiring, annotates each corner with it, repairs setup and hold on it, and
# legalises the new and resized cells alone. Leaves in ::eco_changed the
# nets whose pins were added, removed, resized or moved.

set block [ord::get_db_block]

# ------------------------------------------------------------
# Extraction with the corners' capacitance spread
# ------------------------------------------------------------

# The kit's extraction rules give nominal capacitance. The sign-off command
# scales it for its slow and fast corners (C_UNIT 1.12 and 0.88 in its SPEF),
# while the flow's estimates carry one fit for both corners. Run T23 showed
# the difference: its routed estimate read -0.071 ns on the worst path and
# the sign-off command -0.476 ns, on weak drivers whose slews grew with the
# extracted load.
#
# The extraction runs in an openroad process of its own, on a copy of the
# database: OpenRCX rewrites the wires that it extracts and drops the
# router's patch rectangles (run T23's routed top: 99,587 patch rectangles
# in its DEF before extract_parasitics, 26 after), so the repaired top of
# run T25, extracted in this session, lost its minimum-area patches.
proc eco_extract {stem} {
  set copy    $::env(RESULTS_DIR)/$stem.odb
  set nominal $::env(RESULTS_DIR)/$stem.spef
  set script  $::env(RESULTS_DIR)/${stem}_rcx.tcl
  write_db $copy
  set handle [open $script w]
  puts $handle [list read_db $copy]
  puts $handle [list define_process_corner -ext_model_index 0 X]
  puts $handle [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
  puts $handle [list write_spef $nominal]
  close $handle
  file delete -force $nominal
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  exec $openroad -no_init -threads $::env(NUM_CORES) -exit $script >& $::env(LOG_DIR)/${stem}_rcx.log
  file delete -force $copy
  if {![file exists $nominal]} {
    utl::error FLW 950 "The extraction wrote no $nominal (log $::env(LOG_DIR)/${stem}_rcx.log)."
  }
  set handle [open $nominal]
  set text [read $handle]
  close $handle
  if {[string first "*C_UNIT 1 PF" $text] < 0} {
    utl::error FLW 945 "No nominal capacitance unit in $nominal."
  }
  foreach {corner scale} [list slow $::env(ECO_C_SLOW) fast $::env(ECO_C_FAST)] {
    set scaled $::env(RESULTS_DIR)/${stem}_$corner.spef
    set handle [open $scaled w]
    puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $handle
    read_spef -corner $corner $scaled
  }
  unset text
}

proc eco_report {label} {
  utl::info FLW 946 [format "%s: setup %.3f ns, TNS %.3f ns, hold %.3f ns, slew %d, capacitance %d." \
    $label [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}

# The resizer estimates the nets that it changes from the incremental global
# routing, so that source is set first; the extraction then replaces every
# net's estimate.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -global_routing
eco_extract 5_2_route_eco_before
eco_report "Routed, before the repair"
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3

# ------------------------------------------------------------
# Repair
# ------------------------------------------------------------

source [file join [file dirname [info script]] clamp_hold.tcl]

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}

# Every violating endpoint is repaired (TNS 100%), to the flow's margins.
# One thread from here to the end of the incremental routing in eco.tcl: at
# 8 threads, runs T34 and T35 repaired alike but left 37 other nets without
# wires before that routing, which then gave other guides.
set_thread_count 1
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Only the new and resized cells move in legalisation
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::info FLW 947 "Placement violations after the repair: [check_placement -verbose]."

# Nets whose pins were added, removed, resized or moved
set ::eco_changed [dict create]
set moved 0
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $cells_before [$inst getName]] && [dict get $cells_before [$inst getName]] eq $now} continue
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set ::eco_changed [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
    dict set ::eco_changed $name $net
  }
}
utl::info FLW 948 "Repair: $moved cells new, resized or moved; [dict size $::eco_changed] nets changed."
eco_report "Repaired, on the routed wiring and the changed nets' estimates"

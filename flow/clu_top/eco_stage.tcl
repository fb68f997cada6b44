# ============================================================
# eco_stage.tcl
# Repair of the finished top on its extracted wiring
# ============================================================

# Run as its own flow variant (eco) on a copy of the finished top's
# 6_1_fill.odb. It writes 6_1_fill.odb again, so that the flow's final
# report and GDS steps finish the repaired top. Only the nets whose pins
# change lose their wires; the rest of the routing stays as it was.
#
# Run T30's routed top came to sign-off with one setup path at -0.060 ns and
# four hold paths at -0.001 to -0.007 ns, after the route stage's repair had
# rerouted 1,821 nets. This stage repairs what is left, on the finished
# top's extracted wiring, and then gives the rerouted nets the same antenna
# and diode rounds as the route stage.
#
# The stage works in rounds (ECO_ROUNDS at most). Each round judges every
# endpoint on extracted wiring, repairs setup, then hold in passes
# (ECO_HOLD_PASSES at most), routes the changed nets and extracts the
# result, which the next round judges. Between passes, every net that the
# repair did not change gets its extracted parasitics back: in run T32 the
# setup repair had touched and restored the driver of
# u_event_ctrl/position[5], which the hold repair then read on a placement
# estimate of 0.100 pF (+0.068 ns) where the extraction gave 0.064 pF
# (+0.0024 ns), so the path kept no margin. A round that finds nothing
# under the margins ends the stage.
#
# OpenRCX rewrites the wires that it extracts and drops the router's patch
# rectangles (record of run T23), so the repaired top of run T19, extracted
# in this session before it was written, failed sign-off's routing check on
# 19,795 minimum-area shapes. Here nothing is extracted in this session: the
# wiring is extracted from copies in a process of their own.
set ::eco_stage_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
# Slots for the repair's cells and nets, before any multithreaded step, so
# that the incremental routing visits them in the same order in every run
source [file join [file dirname [info script]] reserve.tcl]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# The fillers go before any parasitics are estimated. Removed after the
# estimate, they leave the estimator with edits that it has not seen, and
# the first repair that moves a cell stops with EST-0104 (inconsistent
# parasitics state): so the stage stopped when run on its own output, where
# its setup repair had endpoints to work on.
remove_fillers

# ------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------

# The flow's extraction of a copy, in an openroad process of its own, with
# capacitance scaled at each corner as the sign-off command scales it: the
# same reckoning as eco_extract in eco_repair.tcl. On run T30's routed top
# that reckoning read the worst setup path at -0.060 ns (sign-off -0.0598)
# and the worst hold at -0.005 ns (sign-off -0.0050 at the slow corner,
# -0.0071 at the fast one on an input port's path).
# The sign-off command's own SPEF is not read here: it names the tree's
# gated-clock nets with a plain slash where the flow's database escapes it,
# so read onto this database 1,497 loaded nets found no parasitics (run
# T19).
proc eco_stage_extract {stem} {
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
    utl::error FLW 957 "The extraction wrote no $nominal (log $::env(LOG_DIR)/${stem}_rcx.log)."
  }
  set handle [open $nominal]
  set text [read $handle]
  close $handle
  if {[string first "*C_UNIT 1 PF" $text] < 0} {
    utl::error FLW 958 "No nominal capacitance unit in $nominal."
  }
  foreach {corner scale} [list slow $::env(ECO_C_SLOW) fast $::env(ECO_C_FAST)] {
    set scaled $::env(RESULTS_DIR)/${stem}_$corner.spef
    set handle [open $scaled w]
    puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $handle
  }
  unset text
  set ::eco_stage_spefs $stem
  eco_stage_snapshot
}

# The cells and nets as the last extraction saw them: each cell's master and
# place, and each net's pins by cell and pin name, so that a swap of a
# gate's inputs counts as a change of both nets
proc eco_stage_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]:[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
proc eco_stage_snapshot {} {
  set block [ord::get_db_block]
  set ::eco_cells [dict create]
  foreach inst [$block getInsts] {
    dict set ::eco_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set ::eco_pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set ::eco_pins [$net getName] [eco_stage_pins $net]
    }
  }
}

# Nets changed since the last extraction. For the wiring: every net of a
# cell that is new, resized or moved, and every net whose pins changed;
# these are routed again. For the parasitics a resized cell keeps its nets'
# extracted wires until they are routed again, so only new and moved cells
# and changed pins count there.
proc eco_stage_changed {what} {
  set block [ord::get_db_block]
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $::eco_cells $name]} {
      set before [dict get $::eco_cells $name]
      if {$before eq $now} continue
      if {$what eq "parasitics" && [lrange $before 1 2] eq [lrange $now 1 2]} continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    if {![dict exists $::eco_pins $name] || [dict get $::eco_pins $name] ne [eco_stage_pins $net]} {
      dict set changed $name $net
    }
  }
  return $changed
}

# Every net estimated from the placement, which also settles the
# estimator's pending edits (EST-0104 otherwise), then the last extraction
# read over every net that the repair has not changed since. read_spef
# drops the parasitics of every net that its file leaves out (a net left
# out read 0 pF of wire afterwards), so the changed nets are then estimated
# from the placement one by one, and keep that estimate until they are
# routed and extracted. The parasitics' source is set back to the
# placement, which read_spef changes.
set ::eco_stage_filter [file normalize [file join [file dirname [info script]] ../../scripts/spef_filter.py]]
proc eco_stage_read {} {
  set stem $::eco_stage_spefs
  estimate_parasitics -placement
  set changed [eco_stage_changed parasitics]
  if {[dict size $changed] == 0} {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_$corner.spef
    }
  } else {
    set list $::env(RESULTS_DIR)/${stem}_changed.txt
    set handle [open $list w]
    puts $handle [join [dict keys $changed] "\n"]
    close $handle
    foreach corner {slow fast} {
      set kept $::env(RESULTS_DIR)/${stem}_${corner}_kept.spef
      exec python3 $::eco_stage_filter \
        $::env(RESULTS_DIR)/${stem}_$corner.spef $list $kept >@ stdout 2>@ stderr
      read_spef -corner $corner $kept
      file delete -force $kept
    }
    set missing 0
    dict for {name net} $changed {
      set sta_net [get_nets -quiet $name]
      if {[llength $sta_net] != 1} {
        incr missing
        continue
      }
      est::estimate_parasitic_net $sta_net
    }
    if {$missing} {
      utl::error FLW 964 "$missing changed nets not found in the timer, so not estimated."
    }
  }
  est::set_parasitics_src placement
  return [dict size $changed]
}

# Endpoints that the hold repair leaves under the margin. On run T33's
# route-stage output the repair, asked for 0.05 ns, ended with
# u_mode_merge/g_group[2].group_weight[90]$_DFF_P_/SCD at +0.0004 ns once the
# extraction was read back: each time it touched that path it read the
# touched nets on their placement estimates, which are slower than the
# extracted wires, and took the path for repaired. Each such endpoint gets
# a cell of its own at its pin (insert_buffer), the first of
# ECO_HOLD_CELLS; a cell of this kind already there is grown to the next
# one. An endpoint whose net the stage holds (the partitions' outputs), or
# whose setup slack is under 1 ns (enough for the slowest of the cells at
# the slow corner), is left and reported.
# Returns the cells added or grown.
proc eco_stage_endpoint_cells {label} {
  set block [ord::get_db_block]
  set cells $::env(ECO_HOLD_CELLS)
  set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
               -slack_max $::env(ECO_HOLD_MARGIN)]
  # The paths are read before any other query, which would free them
  set ends {}
  foreach path $paths {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  set changes 0
  foreach end $ends {
    lassign $end name slack
    set pin   [get_pins $name]
    set setup [get_property $pin slack_max]
    # The database's pin of the timer's one: names can't be looked up,
    # since the flattened cells' names hold the divider
    set iterm NULL
    foreach object [sta::sta_to_db_pin $pin] {
      if {[string match "*dbITerm" $object]} {
        set iterm $object
      }
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::warn FLW 965 "$label: hold endpoint $name ([format %.4f $slack] ns) is no cell pin; left."
      continue
    }
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    set driver_inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    if {$driver_inst ne "NULL" && [dict exists $::eco_endpoint_cells [$driver_inst getName]]} {
      # A cell of this stage already drives the pin: the next one up
      set cell_name [$driver_inst getName]
      set index [expr {[dict get $::eco_endpoint_cells $cell_name] + 1}]
      if {$index >= [llength $cells] || $setup < $::eco_hold_setup_room} {
        utl::warn FLW 965 [format "%s: hold endpoint %s at %.4f ns (setup %.3f ns) keeps %s." \
          $label $name $slack $setup [[$driver_inst getMaster] getName]]
        continue
      }
      replace_cell $cell_name [lindex $cells $index]
      dict set ::eco_endpoint_cells $cell_name $index
      utl::info FLW 966 [format "%s: %s at %.4f ns: %s grown to %s." $label $name $slack $cell_name [lindex $cells $index]]
      incr changes
      continue
    }
    if {[$net isDoNotTouch] || [[$iterm getInst] isDoNotTouch] || $setup < $::eco_hold_setup_room} {
      utl::warn FLW 965 [format "%s: hold endpoint %s at %.4f ns (setup %.3f ns) is held or short of setup; left." \
        $label $name $slack $setup]
      continue
    }
    # insert_buffer may add a number to the names given, so the new cell
    # is found as the driver of the endpoint's net
    insert_buffer -load_pins $pin -buffer_cell [lindex $cells 0] -buffer_name "eco_hold_$::eco_hold_index" \
      -net_name "eco_hold_net_$::eco_hold_index"
    incr ::eco_hold_index
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne [lindex $cells 0]} {
      utl::error FLW 967 "$label: no [lindex $cells 0] drives $name after insert_buffer."
    }
    set cell_name [[$driver getInst] getName]
    dict set ::eco_endpoint_cells $cell_name 0
    utl::info FLW 966 [format "%s: %s at %.4f ns: %s (%s) at its pin." $label $name $slack $cell_name [lindex $cells 0]]
    incr changes
  }
  return $changes
}
set ::eco_endpoint_cells [dict create]
set ::eco_hold_index 0
set ::eco_hold_setup_room 1.0

# New and resized cells' nets are estimated from the placement until they
# are routed; every other net carries the extraction.
source $::env(LAYER_PARASITICS_FILE)
eco_stage_extract 6_eco_before
eco_stage_read

# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read. 6_1_fill.sdc holds the pick made on
# the global route's estimate (u_binner/bin_coarse_hit[23] in run T30),
# where sign-off picks again on the final wiring, one corner at a time: on
# run T31's repaired top its fast corner counted from
# u_event_ctrl/g_credit[2].records[350] and missed hold on two input ports
# (cell_data[39], -0.0075 ns, and cell_data[26]) that this stage, on the
# old pick, read above 0.046 ns. So the SDC is read again on the extracted
# wiring, and the extraction after it, since a load set by the SDC is timed
# wrongly until the parasitics are read again.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
eco_stage_read

# The fanout count crashes this OpenSTA (CheckFanouts), so it is left out.
proc eco_stage_report {label} {
  utl::info FLW 952 [format "%s: setup %.4f ns, TNS %.3f ns, hold %.4f ns, slew %d, capacitance %d." \
    $label [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}
eco_stage_report "Before the repair, extracted"
report_checks -path_delay max -group_path_count 5 -format end -digits 4
report_checks -path_delay min -group_path_count 5 -format end -digits 4

# ------------------------------------------------------------
# Register clock pins' slew at the typical corner
# ------------------------------------------------------------

# The sign-off command limits the slew at a register's clock pin to 150 ps
# at the typical corner. Run T43's tree left three pins over it (up to
# 162 ps at u_coarse_hist/g_coarse[13].entry_sum[21]): a gated clock's leaf
# net, driven by an sg13g2_buf_16, ran to five registers up to 900 um apart,
# since placement spreads one coarse entry's sum, peak and corner registers
# along the adders and comparators that feed them. This stage's timer holds
# the slow and fast corners only, so clock_slew.tcl reads the slews at the
# typical corner on the nominal extraction, in a process of its own (on run
# T43 its figures equal the sign-off command's to 0.1 ps). On each net with
# register clock pins over ECO_CLOCK_SLEW, a buffer (ECO_CLOCK_BUFFER) at
# the centre of those pins takes them over, so that the long wire ends on
# one buffer input and the registers hang on a short net. The rounds below
# then route the two nets and repair setup and hold around the later edge.
proc eco_stage_clock_slews {label} {
  set copy   $::env(RESULTS_DIR)/6_eco_clock.odb
  set list   $::env(RESULTS_DIR)/6_eco_clock_$label.txt
  write_db $copy
  file delete -force $list
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  set log $::env(LOG_DIR)/6_eco_clock_$label.log
  set status [catch {
    exec env CLOCK_SLEW_DB=$copy CLOCK_SLEW_SPEF=$::env(RESULTS_DIR)/$::eco_stage_spefs.spef \
      CLOCK_SLEW_LIBS=$::env(TYP_LIB_FILES) CLOCK_SLEW_SDC=$::env(TOP_SDC) \
      CLOCK_SLEW_LIMIT=$::env(ECO_CLOCK_SLEW) CLOCK_SLEW_OUT=$list \
      $openroad -no_init -threads 1 -exit [file join $::eco_stage_dir clock_slew.tcl] >& $log
  } message]
  file delete -force $copy
  if {$status || ![file exists $list]} {
    utl::error FLW 996 "Clock slews at typical not read ($message; log $log)."
  }
  set handle [open $list]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  lassign [lindex $lines end] tag count over worst
  if {$tag ne "count" || $over != [llength $lines] - 1 || $count < 1} {
    utl::error FLW 996 "Clock slew list $list is incomplete."
  }
  utl::info FLW 997 [format "%s: %d register clock pins, %d over %.3f ns at typical, worst %.4f ns." \
    $label $count $over $::env(ECO_CLOCK_SLEW) $worst]
  set nets [dict create]
  foreach line [lrange $lines 0 end-1] {
    lassign $line pin slew net
    dict lappend nets $net $pin
  }
  return $nets
}

# The buffers go in within the first round, after the incremental global
# routing has started: a net made before it got no route guide when its
# buffer did not move in legalisation (seen in a trial on run T43).
source [file join $::eco_stage_dir clock_buffers.tcl]
set ::eco_clock_nets [eco_stage_clock_slews before]

# ------------------------------------------------------------
# Partition clock pins
# ------------------------------------------------------------

# A buffer after each partition clock gate drives the partition's clock
# pin with the sharp edge at which the partition's views were written
# (part_clock_buffers.tcl). It goes in within the first round, as the
# register clock buffers do, and the round's repair then works on the
# partitions' new clock arrival.
source [file join $::eco_stage_dir part_clock_buffers.tcl]
set ::eco_part_clocks_pending 1

# ------------------------------------------------------------
# Rounds of repair, routing and extraction
# ------------------------------------------------------------

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt \
                  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
proc eco_stage_antenna_rounds {route_args} {
  set rounds 0
  while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas -allow_congestion
    detailed_route {*}$route_args
    incr rounds
  }
}
source [file join [file dirname [info script]] strict_diodes.tcl]
# Diode names go on from the highest that the database holds, since the
# stage may run on its own output
foreach inst [$block getInsts] {
  if {[regexp {^strict_diode_.*_([0-9]+)$} [$inst getName] -> index]
      && [scan $index %d] >= $::strict_index} {
    set ::strict_index [expr {[scan $index %d] + 1}]
  }
}

foreach inst [$block getInsts] {
  if {[regexp {^eco_hold_([0-9]+)} [$inst getName] -> index]
      && [scan $index %d] >= $::eco_hold_index} {
    set ::eco_hold_index [expr {[scan $index %d] + 1}]
  }
}

set setup_margin [expr {$::env(ECO_SETUP_MARGIN) * 1e-9}]
set hold_margin  [expr {$::env(ECO_HOLD_MARGIN) * 1e-9}]
set total_moved  0
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set setup [sta::worst_slack_cmd max]
  set hold  [sta::worst_slack_cmd min]
  if {$setup >= $setup_margin && $hold >= $hold_margin && ![dict size $::eco_clock_nets]
      && !$::eco_part_clocks_pending} {
    utl::info FLW 959 "Round $round: setup and hold within the margins on the extracted wiring; no repair."
    break
  }

  # The partitions' outputs and their loads are held again each round,
  # since the diodes of the last round needed the hold off
  source [file join [file dirname [info script]] clamp_hold.tcl]
  # One thread through the repair and its incremental routing, as in the
  # route stage (eco_repair.tcl): at 8 threads runs T34 and T35 did not
  # repeat there
  set_thread_count 1
  global_route -start_incremental
  if {[dict size $::eco_clock_nets]} {
    set added [eco_clock_buffers $::eco_clock_nets]
    set ::eco_clock_nets [dict create]
    set estimated [eco_stage_read]
    eco_stage_report "Round $round: $added clock buffers added, $estimated changed nets estimated"
    set setup [sta::worst_slack_cmd max]
  }
  if {$::eco_part_clocks_pending} {
    set added [eco_part_clock_buffers]
    set ::eco_part_clocks_pending 0
    set estimated [eco_stage_read]
    eco_stage_report "Round $round: $added partition clock buffers added, $estimated changed nets estimated"
    set setup [sta::worst_slack_cmd max]
  }
  if {$setup < $setup_margin} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
  }
  for {set pass 1} {$pass <= $::env(ECO_HOLD_PASSES)} {incr pass} {
    set estimated [eco_stage_read]
    eco_stage_report "Round $round, hold pass $pass: extracted wiring, $estimated changed nets estimated"
    if {[sta::worst_slack_cmd min] >= $hold_margin} break
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  }
  set estimated [eco_stage_read]
  eco_stage_report "Round $round, repaired: extracted wiring, $estimated changed nets estimated"
  for {set pass 1} {$pass <= [llength $::env(ECO_HOLD_CELLS)]} {incr pass} {
    if {[sta::worst_slack_cmd min] >= $hold_margin} break
    if {![eco_stage_endpoint_cells "Round $round, endpoint pass $pass"]} break
    set estimated [eco_stage_read]
    eco_stage_report "Round $round, endpoint pass $pass: extracted wiring, $estimated changed nets estimated"
  }

  # Only new and resized cells move in legalisation
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_cells $name] && [lindex [dict get $::eco_cells $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 953 "Round $round: placement violations after the repair: [check_placement -verbose]."

  set changed [eco_stage_changed wiring]
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_cells $name]
        || [dict get $::eco_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      incr moved
    }
  }
  incr total_moved $moved
  utl::info FLW 954 "Round $round: $moved cells new, resized or moved; [dict size $changed] nets changed."
  reserve_check "ECO stage, round $round"
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  # As in the route stage (eco.tcl): the detailed router clears what
  # congestion the incremental routing leaves.
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt
  set_thread_count $::env(NUM_CORES)

  # Diodes need the holds off (ODB-0373)
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  if {[dict size $changed] == 0} {
    utl::info FLW 959 "Round $round: nothing to route again."
    break
  }

  detailed_route {*}$route_args
  eco_stage_antenna_rounds $route_args
  # The gates that the kit's stricter antenna deck would flag
  if {[strict_diode_rounds eco$round $::env(STRICT_ANTENNA_ROUNDS)]} {
    eco_stage_antenna_rounds $route_args
  }

  # The routed round extracted, for the next round's judgement; the last
  # round's extraction is the stage's own, after the fill below
  if {$round < $::env(ECO_ROUNDS)} {
    eco_stage_extract 6_eco_round$round
    eco_stage_read
    eco_stage_report "Round $round, routed and extracted"
  }
}
utl::info FLW 959 "ECO stage: $total_moved cells new, resized or moved in all rounds."

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
utl::info FLW 955 "Placement violations after fill: [check_placement -verbose]."

# Verilog can't hold a net and an instance of one name
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
utl::info FLW 956 "Nets renamed apart from instances: $renamed."

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# ------------------------------------------------------------
# What the repair gained, extracted from a copy
# ------------------------------------------------------------

eco_stage_extract 6_eco_after
eco_stage_read
eco_stage_report "After the repair, flow extraction scaled as sign-off's"
set over [dict size [eco_stage_clock_slews after]]
if {$over} {
  utl::warn FLW 998 "$over clock nets still drive register clock pins over $::env(ECO_CLOCK_SLEW) ns at typical."
}
report_checks -path_delay max -group_path_count 5 -format end -digits 4
report_checks -path_delay min -group_path_count 5 -format end -digits 4

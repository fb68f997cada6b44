# ============================================================
# post_cts.tcl
# Partition clock branches, port budgets, timing repair
# ============================================================

set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_moves.tcl]

# ------------------------------------------------------------
# Partition insertion delay
# ------------------------------------------------------------

# The partition's view gives the tree inside it as the clock pin's min and
# max clock tree path. Its registers sit midway, on the rising edge.
set view [open $::env(TOP_PART_LATENCY_LIB)]
set text [read $view]
close $view
if {![regexp {pin\("clk"\) \{.*?min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\).*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} \
      $text -> part_min part_max]} {
  utl::error FLW 971 "No clock tree path on clk in $::env(TOP_PART_LATENCY_LIB)."
}
set part_latency [expr {($part_min + $part_max) / 2}]

# ------------------------------------------------------------
# Partition gates on the best tree net
# ------------------------------------------------------------

set root [$block findNet clk]

# Ungated tree nets with room for one more load
set candidates [list [list $root [slow_arrival clk]]]
foreach inst [$block getInsts] {
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 8 || ![ungated $inst $root]} continue
  set arrival [slow_arrival "[$inst getName]/X"]
  if {$arrival eq ""} continue
  lappend candidates [list $net $arrival]
}
utl::info FLW 977 "[llength $candidates] ungated tree nets can take a partition gate."

# ------------------------------------------------------------
# Top clock gates on the tree net that balances their registers
# ------------------------------------------------------------

# The tree builder hangs the clock gates on a tree of their own and balances
# it against the free registers coarsely: the histogram's entry and ring
# branches reached their registers about 0.3 ns after the free registers
# (run T3). Each gate's input moves to the ungated tree net that brings its
# registers' mean arrival nearest the free registers' mean.

# Registers by gate, with the free ones under ""
proc registers_by_gate {} {
  set groups [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} continue
    set gate [gate_of $inst]
    dict lappend groups [expr {$gate eq "" ? "" : [$gate getName]}] [sta::get_full_name $pin]
  }
  return $groups
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set time [slow_arrival $pin]
    if {$time eq ""} continue
    set sum [expr {$sum + $time}]
    incr count
  }
  return [expr {$count ? $sum / $count : ""}]
}

# All gates move at once on the predicted arrivals, and each move is kept
# only where timing confirms it; a second round starts from the new tree.
set groups [registers_by_gate]
set free_mean [mean_arrival [dict get $groups ""]]
set reach [expr {round(400.0 * [$block getDbUnitsPerMicron])}]
utl::info FLW 978 [format "Free registers at %.3f ns at slow; %d clock gates." $free_mean [expr {[dict size $groups] - 1}]]
set start_means [dict create]
for {set round 1} {$round <= 2} {incr round} {
  set candidates [free_nets $root]
  set moves {}

  # Times are all taken before the first move, since each move sets the
  # timer to a full update
  set times [dict create]
  dict for {gate_name pins} $groups {
    if {$gate_name eq ""} continue
    dict set times $gate_name [list [mean_arrival $pins] [slow_arrival "$gate_name/CLK"]]
  }
  dict for {gate_name pins} $groups {
    if {$gate_name eq ""} continue
    set gate  [$block findInst $gate_name]
    set input [$gate findITerm CLK]
    lassign [dict get $times $gate_name] now gate_time
    if {![dict exists $start_means $gate_name]} { dict set start_means $gate_name $now }
    if {abs($now - $free_mean) < 0.05} continue
    set best {}
    foreach candidate $candidates {
      lassign $candidate net arrival
      if {$net eq [$input getNet] || [llength [$net getITerms]] > 7 || [distance $gate $net] > $reach} continue
      set guess [expr {abs($now + $arrival - $gate_time - $free_mean)}]
      if {$guess < abs($now - $free_mean) - 0.03 && ($best eq "" || $guess < [lindex $best 0])} {
        set best [list $guess $net]
      }
    }
    if {$best eq ""} continue
    lappend moves [list $gate_name $input [$input getNet] $now]
    move_clock $input [lindex $best 1]
  }
  estimate_parasitics -placement
  set afters [lmap move $moves { mean_arrival [dict get $groups [lindex $move 0]] }]
  set undone 0
  foreach move $moves after $afters {
    lassign $move gate_name input original before
    if {abs($after - $free_mean) > abs($before - $free_mean) - 0.02} {
      move_clock $input $original
      incr undone
    }
  }
  if {$undone} { estimate_parasitics -placement }
  utl::info FLW 980 "Gate balancing round $round: [llength $moves] gates moved, $undone moved back."
}
dict for {gate_name pins} $groups {
  if {$gate_name eq ""} continue
  utl::info FLW 979 [format "%s: registers at %.3f ns, now %.3f ns, from %s." \
    $gate_name [dict get $start_means $gate_name] [mean_arrival $pins] \
    [[[[$block findInst $gate_name] findITerm CLK] getNet] getName]]
}

set mean   [mean_clock_arrival clk slow]
set target [expr {$mean - $part_latency}]
utl::info FLW 972 [format "Top registers at %.3f ns at slow, partition insertion %.3f ns, partition pins wanted at %.3f ns." \
  $mean $part_latency $target]

# Each gate's input moves to the tree net that brings its partition's pin
# nearest the target, found among the few best guesses by timing them.
set parts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend parts [$inst getName] }
}
set tries 3
foreach part [lsort $parts] {
  # The tree builder may buffer the gate's output
  set gate [gate_of [$block findInst $part] clk]
  if {$gate eq "" || [$gate findITerm CLK] eq "NULL"} {
    utl::error FLW 973 "$part/clk is not driven by a clock gate."
  }
  set input      [$gate findITerm CLK]
  set original   [$input getNet]
  set pin_time   [slow_arrival "$part/clk"]
  set through    [expr {$pin_time - [slow_arrival "[$gate getName]/CLK"]}]
  set best_net   $original
  set best_error [expr {abs($pin_time - $target)}]
  set start      $pin_time

  set ranked [lsort -real -index 0 [lmap candidate $candidates {
    lassign $candidate net arrival
    list [expr {abs($arrival + $through - $target)}] $net
  }]]
  foreach candidate [lrange $ranked 0 [expr {$tries - 1}]] {
    lassign $candidate guess net
    # A clock gate may have taken the net's last free load since the list was made
    if {$net eq $original || [llength [$net getITerms]] > 8} continue
    move_clock $input $net
    estimate_parasitics -placement
    set error [expr {abs([slow_arrival "$part/clk"] - $target)}]
    if {$error < $best_error - 0.02} {
      set best_error $error
      set best_net   $net
    }
  }
  move_clock $input $best_net
  estimate_parasitics -placement
  utl::info FLW 974 [format "%s: pin at %.3f ns, now %.3f ns from %s; its registers %.3f ns from the top's." \
    $part $start [slow_arrival "$part/clk"] [$best_net getName] \
    [expr {[slow_arrival "$part/clk"] + $part_latency - $mean}]]
}

# A tree buffer left without loads goes, and so may the one ahead of it
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      utl::info FLW 975 "Tree buffer [$inst getName] has no loads left and is removed."
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
}

# ------------------------------------------------------------
# Repair on the built tree
# ------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew -setup -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -format end -digits 3

# Hold is repaired here to the tree's own margin, and to the routed margin
# only after global routing, where the estimate is near sign-off's. The
# routed margin of 0.12 ns applied here too cost setup (run T21: -0.098 ns
# after this repair and -0.847 ns at global routing, against -0.062 and
# -0.665 ns with 0.05 ns here in run T19).
set routed_hold_margin $::env(HOLD_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(CTS_HOLD_SLACK_MARGIN)
repair_timing_helper
set ::env(HOLD_SLACK_MARGIN) $routed_hold_margin
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
utl::info FLW 976 "Placement violations after repair: [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

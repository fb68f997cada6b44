# ============================================================
# global_route.tcl
# Antenna diodes at the partitions' pins, routing layers
# ============================================================

source $::env(FASTROUTE_TCL)

source [file join [file dirname [info script]] net_names.tcl]

# Routing capacity
# With Metal3 at 0.25 and Metal5 at 0.10 the histogram's part of the spine,
# x = 1,250 to 1,750 um, needed 20 overflow passes, and the repairs'
# incremental routing there ran for over 40 minutes without an end. Global
# routing alone gets more of the upper layers, which took the overflow
# passes from 281 to 80 seconds and the wire from 8.24 to 7.97 m on one
# placement (runs T9 and T9c).
set_global_routing_layer_adjustment Metal3    0.15
set_global_routing_layer_adjustment Metal4    0.05
set_global_routing_layer_adjustment Metal5    0.05
set_global_routing_layer_adjustment TopMetal1 0.05

# ------------------------------------------------------------
# test_mode tree
# ------------------------------------------------------------

# The flow's SDC holds test_mode at 0, so port buffering and repair passed
# over it, and the port drove its 80 loads across 4.2 mm with 10 ns of slew
# (run T6). With the case analysis lifted, repair builds its tree.
set block [ord::get_db_block]
unset_case_analysis [get_ports test_mode]
set port_box [[lindex [[$block findBTerm test_mode] getBPins] 0] getBBox]
insert_buffer -net test_mode -buffer_cell sg13g2_buf_8 -buffer_name test_mode_input \
  -location [list [expr {([$port_box xMax] + 10000) / 1000.0}] [expr {[$port_box yMin] / 1000.0}]]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
utl::info FLW 984 "test_mode reaches [llength [[[$block findBTerm test_mode] getNet] getITerms]] loads from its port."

# ------------------------------------------------------------
# Scan port buffers
# ------------------------------------------------------------

# Port buffering passed over the scan outputs driven by held clamps, and
# the chains were stitched after it, so 12 scan ports met logic with no
# buffer in run T7. Each such port gets a buffer at its pin, moved into
# the spine's nearest row.
set dbu [$block getDbUnitsPerMicron]
set buffered 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match {scan_in*} $name] && ![string match {scan_out*} $name]} continue
  set net [$bterm getNet]
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match {sg13g2_buf_*} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
  }
  if {!$bare} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0 / $dbu, $::env(SPINE_LOW) + 1.0), $::env(SPINE_HIGH) - 4.0)}]

  # A held clamp refuses a buffer after it (RSZ-3003), though the buffer
  # leaves the clamp as it is.
  set held {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isDoNotTouch]} { lappend held [$iterm getInst] }
  }
  foreach inst $held { $inst setDoNotTouch 0 }
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
    -buffer_name [string map {[ _ ] {}} $name]_port -location [list $x $y]
  foreach inst $held { $inst setDoNotTouch 1 }
  incr buffered
}
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
utl::info FLW 991 "Scan ports given a buffer: $buffered."

# ------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------

# The port budgets count from the mean clock arrival, which the tree stage
# wrote into its SDC as numbers. They are set again on this database, so
# that hold repair sees the cell link's registers where the tree put them.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------
# Port registers
# ------------------------------------------------------------

# Sign-off holds the registers on port paths within 0.5 ns of the mean
# clock arrival, and in run T7 four of the cell link's registers came 0.6 ns
# late there, against 0.28 ns on this estimate. A free port register more
# than 0.2 ns from the mean moves to the ungated tree net within 400 um that
# brings it nearest the mean, and the move stays only where timing confirms
# it.
source [file join [file dirname [info script]] clock_moves.tcl]
set root  [$block findNet clk]
set mean  [mean_clock_arrival clk slow]
set reach [expr {round(400.0 * $dbu)}]
set port_cells [concat \
  [get_fanout -from [get_ports {cell_valid cell_data* cluster_ready tsum_in* scan_in*}] -flat -endpoints_only -only_cells] \
  [get_fanin -to [get_ports {cell_ready cluster_valid cluster_data* tsum_out* scan_out*}] -flat -startpoints_only -only_cells]]
set candidates [free_nets $root]
set moves {}
set early $mean
set late  $mean
set count 0
# Sorted by name, not by handle, whose order follows memory addresses
set port_cells [lsort -unique -index 0 [lmap cell $port_cells { set db [sta::sta_to_db_inst $cell]; list [$db getName] $db }]]
foreach cell [lmap entry $port_cells { lindex $entry 1 }] {
  set clock_pin [$cell findITerm CLK]
  if {$clock_pin eq "NULL" || [[$cell getMaster] isBlock]} continue
  set name    [$cell getName]
  set arrival [slow_arrival "$name/CLK"]
  if {$arrival eq ""} continue
  set early [expr {min($early, $arrival)}]
  set late  [expr {max($late, $arrival)}]
  incr count
  if {abs($arrival - $mean) <= 0.2 || [gate_of $cell] ne ""} continue
  set leaf [$clock_pin getNet]
  set leaf_arrival ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} { set leaf_arrival [slow_arrival "[[$iterm getInst] getName]/X"] }
  }
  if {$leaf_arrival eq ""} continue
  set wire [expr {$arrival - $leaf_arrival}]
  set best {}
  foreach candidate $candidates {
    lassign $candidate net net_arrival
    if {$net eq $leaf || [llength [$net getITerms]] > 7 || [distance $cell $net] > $reach} continue
    set guess [expr {abs($net_arrival + $wire - $mean)}]
    if {$guess < abs($arrival - $mean) - 0.1 && ($best eq "" || $guess < [lindex $best 0])} {
      set best [list $guess $net]
    }
  }
  if {$best eq ""} {
    utl::warn FLW 992 [format "%s at %.3f ns has no tree net nearer the mean of %.3f ns." $name $arrival $mean]
    continue
  }
  move_clock $clock_pin [lindex $best 1]
  lappend moves [list $name $clock_pin $leaf $arrival]
}
utl::info FLW 994 [format "%d port registers of clk from %.3f to %.3f ns at slow, mean %.3f ns." $count $early $late $mean]
estimate_parasitics -placement
foreach move $moves {
  lassign $move name clock_pin leaf before
  set after [slow_arrival "$name/CLK"]
  if {abs($after - $mean) > abs($before - $mean) - 0.05} {
    move_clock $clock_pin $leaf
    set after $before
  }
  utl::info FLW 993 [format "%s: clock at %.3f ns, now %.3f ns, against a mean of %.3f ns." $name $before $after $mean]
}
estimate_parasitics -placement

# ------------------------------------------------------------
# Diodes
# ------------------------------------------------------------

# The partition's abstract carries no antenna values, so a top wire that
# ends on one of its inputs, or starts at one of its outputs, goes unchecked
# by the router. A diode beside each partition input, and beside each gate
# that a partition output drives, protects them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set spine_low  [expr {round($::env(SPINE_LOW) * $dbu)}]
set spine_high [expr {round($::env(SPINE_HIGH) * $dbu)}]

proc place_diode {block diode net x y index} {
  set inst [odb::dbInst_create $block $diode "part_diode_$index"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED

  # The partition-output nets are held from repair, not from the diodes
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $held
}

# ------------------------------------------------------------
# Diodes
# ------------------------------------------------------------

set inputs 0
set gates  0
set index  0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$iterm isInputSignal]} {
      # Into the spine's first row beside the pin
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {[$box yMin] >= $spine_high ? $spine_high - 4 * $dbu : $spine_low + 1 * $dbu}]
      place_diode $block $diode $net $x $y $index
      incr index
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        lassign [[$load getInst] getLocation] x y
        place_diode $block $diode $net $x $y $index
        incr index
        incr gates
      }
    }
  }
}
global_connect
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
utl::info FLW 981 "Antenna diodes: $inputs at partition inputs, $gates at gates driven by partitions."
utl::info FLW 982 "Placement violations after the diodes: [check_placement -verbose]."

# ------------------------------------------------------------
# Clock wiring rules
# ------------------------------------------------------------

# The global router gave up the tree's wider spacing net by net, five
# overflow passes at a time, wherever the histogram was crowded (run T5), so
# the clock nets route at the default rule from the start.
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 983 "Non-default rules taken off $cleared clock nets."

# The edits above leave nets without parasitics, and the stage's repair
# then stops on the estimator's state (EST-0104), so the estimate is made
# once more on the final edits.
estimate_parasitics -placement

# ------------------------------------------------------------
# Repair margins of this stage
# ------------------------------------------------------------

# Detailed routing lengthens the crowded histogram's nets beyond their
# global routes, so the repairs of this stage leave headroom on slew,
# capacitance and setup.
set ::env(SLEW_MARGIN)        30
set ::env(CAP_MARGIN)         20
set ::env(SETUP_SLACK_MARGIN) 0.1

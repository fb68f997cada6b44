# ============================================================
# global_route.tcl
# Antenna diodes at the partitions' pins, routing layers
# ============================================================

source $::env(FASTROUTE_TCL)

# Routing capacity
# With the placer's settings the router still overflowed by about 1,000
# horizontal tracks at x = 1,250 to 2,000 um, where the 192 tower-sum inputs
# from the west edge cross the histogram, and its passes stopped converging
# (run T6). Global routing alone gets more of Metal3 and Metal5.
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal5 0.10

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

# ============================================================
# global_route.tcl
# Antenna diodes at the partitions' pins, routing layers
# ============================================================

source $::env(FASTROUTE_TCL)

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
  [$inst findITerm A] connect $net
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

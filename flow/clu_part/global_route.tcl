# ============================================================
# global_route.tcl
# Input diodes at the pins and at their first gates, global-route layers
# ============================================================

source $::env(FASTROUTE_TCL)

# ------------------------------------------------------------
# A diode on every input
# ------------------------------------------------------------

# The block's abstract carries no antenna values, so the top's wire to an input pin would
# reach the gates inside unchecked. A diode beside each input pin protects them.
set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
set count  0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box  [[lindex [$bterm getBPins] 0] getBBox]
  set inst [odb::dbInst_create $block $diode "input_diode_$count"]
  $inst setLocation [$box xMin] [expr {[$core yMin] + 2 * $units}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [$bterm getNet]
  incr count
}

# ------------------------------------------------------------
# A diode beside the first gate of every input
# ------------------------------------------------------------

# The diode at the pin joins the net by whatever layer the router takes to
# it, and the kit's deck counts a diode only on the layers from the one on
# which it joins. A wire that the top adds on a lower layer then adds up on
# the first gate with no diode (run T20: the hold buffer on merged_x[11] at
# 230.7). A second diode abuts each gate that an input drives, so that the
# router joins it to the gate's own pin by the shortest wire, on the lowest
# routing layer.
set gate_diodes 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  set gates {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] getName] eq "sg13g2_antennanp"
        || [[$inst getMaster] isBlock]} {
      continue
    }
    lappend gates [list [$inst getName] $inst]
  }
  foreach entry [lsort -index 0 $gates] {
    set gate [lindex $entry 1]
    lassign [$gate getLocation] x y
    set inst [odb::dbInst_create $block $diode "input_gate_diode_$gate_diodes"]
    $inst setOrient [$gate getOrient]
    $inst setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr gate_diodes
  }
}
global_connect
detailed_placement
check_placement
utl::info FLW 961 "$count input diodes placed at the pins, $gate_diodes beside the gates that the inputs drive."

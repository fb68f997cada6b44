# ============================================================
# pdn.tcl
# VDD, VDDP and VSS grid of clu_top
# ============================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# The core is still the spine here, so that followpins and straps stay off
# the partitions.
set core [$block getCoreArea]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set die_w   [um [$die xMax]]
set die_h   [um [$die yMax]]
set spine_0 [um [$core yMin]]
set spine_1 [um [$core yMax]]

# ------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------

foreach {name type} {VDD POWER VDDP POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
}

# Partition instances and their supply pins, by master
set parts {}
set part_power {}
set part_ground {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend parts [$inst getName]
  foreach mterm [[$inst getMaster] getMTerms] {
    switch [$mterm getSigType] {
      POWER  { lappend part_power [$mterm getName] }
      GROUND { lappend part_ground [$mterm getName] }
    }
  }
}
set part_pattern "^([join [lmap name $parts { string map {[ \\[ ] \\] . \\.} $name }] |])$"
set part_power  "^([join [lsort -unique $part_power] |])$"
set part_ground "^([join [lsort -unique $part_ground] |])$"

# The partitions' rail is VDDP. The first rule that matches a pin wins, so
# theirs come first.
add_global_connection -net VDDP -inst_pattern $part_pattern -pin_pattern $part_power -power
add_global_connection -net VSS  -inst_pattern $part_pattern -pin_pattern $part_ground -ground
add_global_connection -net VDD  -pin_pattern {^VDD$} -power
add_global_connection -net VSS  -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDP

# ------------------------------------------------------------
# Geometry
# ------------------------------------------------------------

# Partition columns and channels
set columns {}
foreach name $parts {
  set box [[$block findInst $name] getBBox]
  lappend columns [list [um [$box xMin]] [um [$box xMax]]]
}
set columns [lsort -unique -real -index 0 $columns]
set west_end  [lindex $columns 0 1]
set east_start [lindex $columns end 0]
set channels [list \
  [list 0.0 [lindex $columns 0 0]] \
  [list $west_end $east_start] \
  [list [lindex $columns end 1] $die_w]]

# Edge buses, from the die edge inwards: VDD, VSS and VDDP. VDD lies in the
# margin; VSS and VDDP reach over the partitions' TopMetal1 straps. The kit's
# extra rules want a slit in TopMetal2 wider than 30 um (Slt.c.TM2): run
# T26's VSS and VDDP buses, 40 um wide, broke it 22 times, so they are 30 um
# wide, each keeping its inner edge over the partitions' straps and giving
# up the outer 10 um.
set bus_edge  1.0
set bus_space 5.0
set bus_given 10.0
set vdd_bus   20.0
set vss_bus   30.0
set vddp_bus  30.0
set buses [list \
  VDD  $bus_edge $vdd_bus \
  VSS  [expr {$bus_edge + $vdd_bus + $bus_space + $bus_given}] $vss_bus \
  VDDP [expr {$bus_edge + $vdd_bus + $vss_bus + 2 * $bus_space + 2 * $bus_given}] $vddp_bus]

# Channel trunks, VDD on the west side of each channel and VSS on the east,
# 2 um from the partitions and 4 um apart: pdngen drops the second of two
# wide straps that stand closer.
set trunk_space 2.0

# pdngen takes a strap's offset to its centre line, from the core's edge.

# ------------------------------------------------------------
# Grid
# ------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE

# Metal1 followpins along the spine's rows
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins -nets {VDD VSS}

# TopMetal1 straps over the spine, inside each partition column
set strap_width 4.0
set strap_pitch 75.6
foreach column $columns {
  lassign $column x0 x1
  set count [expr {int(($x1 - $x0 - 2 * 20.0 - $strap_width - 37.8) / $strap_pitch) + 1}]
  add_pdn_stripe -grid top -layer TopMetal1 -nets {VDD VSS} -width $strap_width \
    -spacing [expr {37.8 - $strap_width}] -pitch $strap_pitch \
    -offset [expr {$x0 + 20.0 + $strap_width / 2}] -number_of_straps $count
}

# TopMetal2 straps across the spine
set spine_strap 12.0
set spine_pitch 50.4
set spine_count [expr {int(($spine_1 - $spine_0 - 2 * 12.0 - 25.2 - $spine_strap) / $spine_pitch) + 1}]
add_pdn_stripe -grid top -layer TopMetal2 -nets {VDD VSS} -width $spine_strap \
  -spacing [expr {25.2 - $spine_strap}] -pitch $spine_pitch -offset [expr {12.0 + $spine_strap / 2}] \
  -number_of_straps $spine_count

# VDDP across the spine
# The north and south partitions' rails would otherwise be two pieces, each
# fed only from its own edge. TopMetal2 straps on the spine's edges catch the
# partitions' TopMetal1 straps at their spine ends, and TopMetal1 straps in
# the spine join the two, so each partition strap is fed from both ends.
set edge_strap 10.0
foreach offset [list 2.0 [expr {$spine_1 - $spine_0 - 2.0}]] {
  add_pdn_stripe -grid top -layer TopMetal2 -nets VDDP -width $edge_strap -offset $offset \
    -pitch [expr {$spine_1 - $spine_0 + 1.0}] -number_of_straps 1 -allow_out_of_core
}
foreach column $columns {
  lassign $column x0 x1
  set count [expr {int(($x1 - $x0 - 2 * 20.0 - $strap_width - 18.9) / (2 * $strap_pitch)) + 1}]
  add_pdn_stripe -grid top -layer TopMetal1 -nets VDDP -width $strap_width \
    -pitch [expr {2 * $strap_pitch}] -offset [expr {$x0 + 20.0 + 18.9 + $strap_width / 2}] \
    -number_of_straps $count
}

# One full-length strap centred on a position across the die
# pdngen checks a strap's offset as if it were the strap's near edge, but
# draws the strap centred on it, so a strap near the far edge is refused.
# The first strap set is put one die length early, where it falls off the die
# and is dropped, and the second lands on the position.
proc edge_strap {layer net width centre} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  if {[[[ord::get_db] getTech] findLayer $layer] ne "NULL" && [[[[ord::get_db] getTech] findLayer $layer] getDirection] eq "VERTICAL"} {
    set span [expr {[$die dx] / double($dbu)}]
    set origin [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  } else {
    set span [expr {[$die dy] / double($dbu)}]
    set origin [expr {[[$block getCoreArea] yMin] / double($dbu)}]
  }
  add_pdn_stripe -grid top -layer $layer -nets $net -width $width \
    -offset [expr {$centre - $origin - $span}] -pitch $span -number_of_straps 2 \
    -extend_to_boundary -allow_out_of_core
}

# TopMetal1 trunks in the channels, die edge to die edge
foreach channel $channels {
  lassign $channel x0 x1
  set width [expr {($x1 - $x0 - 4 * $trunk_space) / 2.0}]
  edge_strap TopMetal1 VDD $width [expr {$x0 + $trunk_space + $width / 2}]
  edge_strap TopMetal1 VSS $width [expr {$x1 - $trunk_space - $width / 2}]
}

# TopMetal2 edge buses, north and south
foreach {net inset width} $buses {
  edge_strap TopMetal2 $net $width [expr {$die_h - $inset - $width / 2}]
  edge_strap TopMetal2 $net $width [expr {$inset + $width / 2}]
}

add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Partitions join the edge buses at their TopMetal1 straps
define_pdn_grid -macro -name partitions -instances $parts -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

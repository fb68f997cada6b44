# ============================================================
# part_gates.tcl
# Partition clock gates beside their partitions' clock pins
# ============================================================

# A partition's clock gate drives only the partition's clock pin, so the
# tree ends at the gate; the ECO stage puts a buffer between the gate and
# the pin (part_clock_buffers.tcl). The global placer put the
# gates by their enables, up to 1.75 mm from their pins, with 4.1 ns of
# slew on the gated clock (run T15). Each gate goes to the spine's row at
# its pin and stays there through legalisation.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set row_h [expr {round(3.78 * $dbu)}]
set rows_y0 [[$block getDieArea] yMax]
set rows_y1 [[$block getDieArea] yMin]
foreach row [$block getRows] {
  set rows_y0 [expr {min($rows_y0, [[$row getBBox] yMin])}]
  set rows_y1 [expr {max($rows_y1, [[$row getBBox] yMax])}]
}

set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 960 "Partition [$inst getName] has no clock net."
  }
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "GCLK"} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match "*slgcp*" [[$gate getMaster] getName]]} {
    utl::error FLW 961 "The clock of partition [$inst getName] comes from no clock gate."
  }
  set pin [$clock_pin getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$gate getMaster] getWidth] / 2}]
  if {[$pin yMin] >= $rows_y1 - $row_h} {
    set y [expr {$rows_y1 - $row_h}]
    set orient MX
  } else {
    set y $rows_y0
    set orient R0
  }
  $gate setOrient $orient
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  utl::info FLW 962 "Clock gate [$gate getName] placed at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) beside [$inst getName]/clk."
  incr moved
}
if {$moved != 4} {
  utl::error FLW 963 "Placed $moved partition clock gates, expected 4."
}

# ============================================================
# tsum.tcl
# Tower-sum stages fixed at one and two thirds of the width
# ============================================================

source [file join [file dirname [info script]] netlist.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die_w [[$block getDieArea] xMax]
set site_w [expr {round(0.48 * $dbu)}]
set third [expr {$die_w / 3}]
set lane  [expr {round(150.0 * $dbu)}]

# Each stage's flops, found from the ports, are placed and fixed in a lane
# centred on its third, every sixth row, rather than fenced: the global
# placer cannot spread a narrow region whose cells all pull towards the
# other stage.
set first {}
set last {}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] eq "NULL"} continue
  if {[string match "tsum_in*" [$bterm getName]]} {
    lappend first {*}[registers_from [$bterm getNet] load]
  } elseif {[string match "tsum_out*" [$bterm getName]]} {
    lappend last {*}[registers_from [$bterm getNet] driver]
  }
}
# Sorted by name, not by handle, whose order follows memory addresses
set first [lmap entry [lsort -unique -index 0 [lmap inst $first { list [$inst getName] $inst }]] { lindex $entry 1 }]
set last  [lmap entry [lsort -unique -index 0 [lmap inst $last { list [$inst getName] $inst }]] { lindex $entry 1 }]
set rows [lsort -integer -index 0 [lmap row [$block getRows] { list [[$row getBBox] yMin] $row }]]
foreach insts [list $first $last] centre [list $third [expr {2 * $third}]] {
  set gap [expr {4 * $site_w}]
  set width [expr {[[[lindex $insts 0] getMaster] getWidth] + $gap}]
  set per_row [expr {(2 * $lane) / $width}]
  set x0 [expr {(($centre - $per_row * $width / 2) / $site_w) * $site_w}]
  set index 0
  foreach inst $insts {
    set row [lindex $rows [expr {3 + 6 * ($index / $per_row)}] 1]
    set x [expr {$x0 + ($index % $per_row) * $width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    incr index
  }
  puts "Tower sum: [llength $insts] flops fixed at x [format %.2f [expr {$x0 / double($dbu)}]] um"
}

# ============================================================
# scan_length.tcl
# Scan hop length of a top database
# ============================================================

read_db $::env(SCAN_LENGTH_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Each scan hop from the driving flop or port to the scan data pin of a top
# flop, pin to pin through the buffers and delay cells on it
set length 0
set hops   0
set cells  0
foreach inst [$block getInsts] {
  if {![string match "sg13g2_sdfrbpq_*" [[$inst getMaster] getName]]} continue
  set load [$inst findITerm SCD]
  set net  [$load getNet]
  if {$net eq "NULL"} continue
  incr hops
  lassign [pin_xy $load] x y
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set port [lindex [$net getBTerms] 0]
      if {$port ne ""} {
        set box [[lindex [$port getBPins] 0] getBBox]
        incr length [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      }
      break
    }
    lassign [pin_xy $driver] driver_x driver_y
    incr length [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    set master [[[$driver getInst] getMaster] getName]
    if {![string match "sg13g2_buf_*" $master] && ![string match "sg13g2_dlygate*" $master]} break
    incr cells
    set input [[$driver getInst] findITerm A]
    lassign [pin_xy $input] x y
    set net [$input getNet]
  }
}

puts [format "Scan wire: %d hops, %.0f um pin to pin, %d buffers and delay cells on them" \
        $hops [expr {$length / double($dbu)}] $cells]

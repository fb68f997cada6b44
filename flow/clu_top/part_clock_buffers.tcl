# ============================================================
# part_clock_buffers.tcl
# A clock buffer between each partition clock gate and its partition
# ============================================================

# The partition's timing views are written with an ideal edge at the
# partition's clock pin (views.tcl: no driving cell), so their clock-to-
# output and check arcs hold the partition's own tree at a sharp input.
# The gate that feeds the pin (sg13g2_slgcp_1, the kit's only gate with a
# scan enable) drives the pin's 0.137 pF alone, with a slew of 0.866 ns at
# slow in run T44, and the partition's first tree buffer then takes
# 0.442 ns where it takes about 0.14 at a sharp input. Flat timing of T44
# saw that on the partition's outputs: 0.164 ns later than the views, and
# -0.070 ns at the port scan_out[1] where sign-off read +0.094 ns.
#
# eco_part_clock_buffers puts one ECO_PART_CLOCK_BUFFER at each partition
# clock gate, beside the partition's clock pin (part_gates.tcl put the gate
# there), which then drives the pin. Both nets of the gate's output are
# clock nets. A pin already driven by such a buffer is left as it is, so
# that the stage can run on its own output. Returns the number added.
proc eco_part_clock_buffers {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cell  $::env(ECO_PART_CLOCK_BUFFER)
  set added 0
  set found 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    incr found
    set name   [$inst getName]
    set iterm  [$inst findITerm clk]
    set net    [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 1001 "Partition $name has no clock net."
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 1001 "The clock pin of partition $name has no driver."
    }
    set master [[[$driver getInst] getMaster] getName]
    if {$master eq $cell} {
      utl::info FLW 1002 "Partition $name: its clock pin is already driven by [[$driver getInst] getName] ($cell)."
      continue
    }
    if {![string match "*slgcp*" $master]} {
      utl::error FLW 1001 "The clock pin of partition $name is driven by $master, not by a clock gate."
    }
    set gate [$driver getInst]
    set box  [$gate getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -load_pins [get_pins $name/clk] -buffer_cell $cell -location [list $x $y] \
      -buffer_name "eco_part_clock_${name}_" -net_name "eco_part_clock_net_${name}_"
    set new_net [$iterm getNet]
    set new_driver [$new_net getFirstOutput]
    if {$new_driver eq "NULL" || [[[$new_driver getInst] getMaster] getName] ne $cell} {
      utl::error FLW 1001 "No $cell drives the clock pin of partition $name after insert_buffer."
    }
    $new_net setSigType CLOCK
    $net setSigType CLOCK
    set buffer [$new_driver getInst]
    utl::info FLW 1003 [format "Partition %s: %s (%s) at (%.1f, %.1f) drives its clock pin, after %s." \
      $name [$buffer getName] $cell $x $y [$gate getName]]
    incr added
  }
  if {$found != 4} {
    utl::error FLW 1001 "Found $found partitions, expected 4."
  }
  return $added
}

# ============================================================
# scan_stitch.tcl
# Top scan chains 16 to 19, stitched by placement
# ============================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc flop_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {points} {
  set length 0
  set previous [lindex $points 0]
  foreach point [lrange $points 1 end] {
    incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
    set previous $point
  }
  return $length
}

# ------------------------------------------------------------
# Scan flops by clock and clock-gate group
# ------------------------------------------------------------

# Each entry is {x y inst group}; the group is the net on the flop's clock
# pin, which before the tree is the root clock or one clock gate's output.
set chains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match "sg13g2_sdfrbpq_*" [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SCD] getNet] ne "NULL"} continue
  set clocks [lsort -unique [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] { get_name $clock }]]
  if {[llength $clocks] != 1 || ![dict exists $chains $clocks]} {
    utl::error FLW 921 "Scan flop [$inst getName] is clocked by '$clocks'."
  }
  lassign [flop_centre $inst] x y
  dict lappend chains $clocks [list $x $y $inst [[[$inst findITerm CLK] getNet] getName]]
}

foreach chain {16 17 18 19} {
  set scan_in($chain)  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out($chain) [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in($chain) eq "NULL" || $scan_out($chain) eq "NULL"} {
    utl::error FLW 923 "Scan ports of chain $chain are missing."
  }
}

# ------------------------------------------------------------
# Serpentine order of the clk flops
# ------------------------------------------------------------

# The spine is long and low, so each of chains 16 to 18 takes one band of
# it by y, in the order of its scan_in pin, and runs the band in an odd
# number of strips, west to east and back, so that it still ends at the east
# scan_out pins. The strip count balances the strips' length against the
# hops across a strip. Within a window of 20 um along a strip, flops of the
# clock-gate group that the chain is on come first, so that consecutive
# flops share a tree branch wherever the placement allows.
set clk_flops [lsort -integer -index 1 [dict get $chains clk]]
set xs        [lmap flop $clk_flops {lindex $flop 0}]
set width     [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
set west      [tcl::mathfunc::min {*}$xs]
set window    [expr {20 * $dbu}]
set count     [llength $clk_flops]
set by_pin    [lsort -integer -index 1 [lmap chain {16 17 18} {list $chain [lindex [pin_centre $scan_in($chain)] 1]}]]
set order     [dict create 16 {} 17 {} 18 {} 19 {}]
set x_order   [dict create 16 {} 17 {} 18 {}]

foreach band {0 1 2} {
  set chain [lindex $by_pin $band 0]
  set flops [lrange $clk_flops [expr {$band * $count / 3}] [expr {($band + 1) * $count / 3 - 1}]]
  set ys    [lmap flop $flops {lindex $flop 1}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set strips [expr {max(1, round(sqrt([llength $flops] * $height / (3.0 * max($width, 1)))))}]
  if {$strips % 2 == 0} { incr strips }

  set group ""
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members [lrange $flops [expr {$strip * [llength $flops] / $strips}] [expr {($strip + 1) * [llength $flops] / $strips - 1}]]
    set eastward [expr {$strip % 2 == 0}]

    # Windows along the strip in its direction
    set windows [dict create]
    foreach flop $members {
      set slot [expr {([lindex $flop 0] - $west) / $window}]
      dict lappend windows [expr {$eastward ? $slot : -$slot}] $flop
    }
    foreach slot [lsort -integer [dict keys $windows]] {
      set left [dict get $windows $slot]
      while {[llength $left]} {
        set same [lsearch -all -inline -exact -index 3 $left $group]
        if {![llength $same]} {
          set group [lindex [lsort -index 3 $left] 0 3]
          set same [lsearch -all -inline -exact -index 3 $left $group]
        }
        set same [lsort -integer -index 0 $same]
        if {!$eastward} { set same [lreverse $same] }
        foreach flop $same { dict lappend order $chain $flop }
        set left [lsearch -all -inline -not -exact -index 3 $left $group]
      }
    }
  }
}

# The flops in x order dealt to the three chains in turn, for the log's
# comparison only
set index 0
foreach flop [lsort -integer -index 0 $clk_flops] {
  dict lappend x_order [expr {16 + $index % 3}] $flop
  incr index
}

# ------------------------------------------------------------
# Nearest-neighbour order of the pclk flops
# ------------------------------------------------------------

lassign [pin_centre $scan_in(19)] x y
set left [dict get $chains pclk]
while {[llength $left]} {
  set best      0
  set best_dist inf
  set index     0
  foreach flop $left {
    set dist [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
    if {$dist < $best_dist} {
      set best_dist $dist
      set best      $index
    }
    incr index
  }
  set flop [lindex $left $best]
  lassign $flop x y
  set left [lreplace $left $best $best]
  dict lappend order 19 $flop
}

# ------------------------------------------------------------
# Chain ends
# ------------------------------------------------------------

# A register without reset at a chain's end leaves its scan_out unknown from
# reset until the first shift. Each chain therefore ends on a register that
# the chain's most common reset net clears, outside the synchronizers: of
# those, the one whose move to the end adds the least placed length (its
# neighbours joined, it between the last register and scan_out); the others
# keep their order.
proc reset_net {inst} {
  global reset_nets
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} { return "" }
  set name [$net getName]
  if {![info exists reset_nets($name)]} {
    set driven [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driven [expr {[string match "sg13g2_tie*" [[[$iterm getInst] getMaster] getName]] ? 0 : 1}]
      break
    }
    set reset_nets($name) [expr {$driven ? $name : ""}]
  }
  return $reset_nets($name)
}

proc hop {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

dict for {chain flops} $order {
  set counts [dict create]
  foreach flop $flops {
    set net [reset_net [lindex $flop 2]]
    if {$net ne ""} { dict incr counts $net }
  }
  if {![dict size $counts]} {
    utl::error FLW 924 "Scan chain $chain holds no register with a reset."
  }
  set reset [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  set points [concat [list [pin_centre $scan_in($chain)]] [lmap flop $flops {lrange $flop 0 1}] \
                     [list [pin_centre $scan_out($chain)]]]
  set last   [lindex $points end-1]
  set out    [lindex $points end]
  set end    -1
  set added  inf
  for {set index 0} {$index < [llength $flops]} {incr index} {
    set inst [lindex $flops $index 2]
    if {[reset_net $inst] ne $reset || [string match "*_sync*" [$inst getName]]} continue
    set before [lindex $points $index]
    set here   [lindex $points [expr {$index + 1}]]
    set after  [lindex $points [expr {$index + 2}]]
    if {$index == [llength $flops] - 1} {
      set cost 0
    } else {
      set cost [expr {[hop $before $after] - [hop $before $here] - [hop $here $after] \
                      + [hop $last $here] + [hop $here $out] - [hop $last $out]}]
    }
    if {$cost < $added} {
      set added $cost
      set end   $index
    }
  }
  if {$end < 0} {
    utl::error FLW 925 "Scan chain $chain has no register outside the synchronizers that $reset clears."
  }
  set flop [lindex $flops $end]
  dict set order $chain [concat [lreplace $flops $end $end] [list $flop]]
  puts [format "Scan: chain %d ends on %s, cleared by %s, moved from place %d of %d, %.1f um added" \
          $chain [[lindex $flop 2] getName] $reset [expr {$end + 1}] [llength $flops] [expr {$added / double($dbu)}]]
}

# ------------------------------------------------------------
# Connect the chains
# ------------------------------------------------------------

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

set total 0
set total_x 0
dict for {chain flops} $order {
  if {![llength $flops]} {
    utl::error FLW 922 "Scan chain $chain has no flop."
  }

  # scan_in to the first flop, each flop to the next
  set port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $port connect $previous
  }
  set changes 0
  set group [lindex $flops 0 3]
  foreach flop $flops {
    set inst [lindex $flop 2]
    [$inst findITerm SCD] connect $previous
    set previous [output_net [$inst findITerm Q]]
    if {[lindex $flop 3] ne $group} {
      incr changes
      set group [lindex $flop 3]
    }
  }

  # The last flop to scan_out, in place of the RTL's tie
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  # Placement length, pin to pin, against the flops in x order
  set points [concat [list [pin_centre $scan_in($chain)]] [lmap flop $flops {lrange $flop 0 1}] \
                     [list [pin_centre $scan_out($chain)]]]
  set length [manhattan $points]
  incr total $length
  set compare ""
  if {[dict exists $x_order $chain]} {
    set points [concat [list [pin_centre $scan_in($chain)]] [lmap flop [dict get $x_order $chain] {lrange $flop 0 1}] \
                       [list [pin_centre $scan_out($chain)]]]
    set length_x [manhattan $points]
    incr total_x $length_x
    set compare [format ", %.0f um in x order" [expr {$length_x / double($dbu)}]]
  }
  puts [format "Scan: chain %d holds %d flops, %d clock-gate changes, %.0f um placed%s" \
          $chain [llength $flops] $changes [expr {$length / double($dbu)}] $compare]
}
puts [format "Scan: chains 16 to 19 %.0f um placed, chains 16 to 18 %.0f um in x order" \
        [expr {$total / double($dbu)}] [expr {$total_x / double($dbu)}]]

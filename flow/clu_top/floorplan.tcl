# ============================================================
# floorplan.tcl
# Partitions, spine, blockages and placement regions
# ============================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [$die xMax]
set die_h [$die yMax]
set site_w [expr {round(0.48 * $dbu)}]
set edge   [expr {round(30.0 * $dbu)}]

proc um {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# ------------------------------------------------------------
# Partitions
# ------------------------------------------------------------

# The hardened blocks are the instances of BLOCK masters, in name order
# u_part0 to u_part3.
set parts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend parts [list [$inst getName] $inst]
  }
}
set parts [lmap entry [lsort -dictionary -index 0 $parts] { lindex $entry 1 }]
if {[llength $parts] != 4} {
  utl::error FLW 901 "Expected four partitions, found [llength $parts]."
}
set master [[lindex $parts 0] getMaster]
set part_w [$master getWidth]
set part_h [$master getHeight]

# The spine's edges lie on the row grid and so do the partitions' spine
# edges. The west partitions sit on the site grid.
set spine_y0   [expr {round($::env(SPINE_LOW) * $dbu)}]
set spine_y1   [expr {round($::env(SPINE_HIGH) * $dbu)}]
set west_x     [expr {($edge / $site_w) * $site_w}]
set east_x     [expr {$die_w - $edge - $part_w}]
set south_y    [expr {$spine_y0 - $part_h}]
set north_y    $spine_y1
set channel_centre [expr {$east_x - $west_x - $part_w}]
set margin_north   [expr {$die_h - $north_y - $part_h}]
foreach {label value} [list "west channel" $west_x "centre channel" $channel_centre \
    "east channel" [expr {$die_w - $east_x - $part_w}] "south margin" $south_y \
    "north margin" $margin_north] {
  puts "Floorplan: $label [um $value] um"
  if {$value > $edge || $value < 0} {
    utl::error FLW 902 "The $label of [um $value] um is outside 0 to 30 um."
  }
}
puts "Floorplan: die [um $die_w] x [um $die_h] um, spine [um $spine_y0] to [um $spine_y1] um"

set places [list \
  [list $west_x $north_y R0] [list $east_x $north_y R0] \
  [list $west_x $south_y MX] [list $east_x $south_y MX]]
foreach inst $parts place $places {
  lassign $place x y orient
  place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts "Floorplan: [$inst getName] $orient at ([um [$box xMin]], [um [$box yMin]]) to ([um [$box xMax]], [um [$box yMax]])"
}

# Pins on track
# Every partition pin on a vertical layer must sit on that layer's track.
foreach inst $parts {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer eq "NULL" || [$layer getDirection] ne "VERTICAL"} continue
        set box [$iterm getBBox]
        set grid [$block findTrackGrid $layer]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set origin [lindex [$grid getGridPatternX 0] 0]
        set pitch  [lindex [$grid getGridPatternX 0] 2]
        if {($centre - $origin) % $pitch != 0} {
          utl::error FLW 903 "Pin [$inst getName]/[[$iterm getMTerm] getName] at x [um $centre] is off the [$layer getName] tracks."
        }
      }
    }
  }
}

# ------------------------------------------------------------
# Rows
# ------------------------------------------------------------

# Rows are kept in the spine alone. The core is the spine until the grid is
# built, for the macro placer's area check and the standard-cell grid;
# taps.tcl gives the global placer the die again, which it needs around the
# partitions.
$block setCoreArea [odb::new_Rect 0 $spine_y0 $die_w $spine_y1]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $spine_y0 || [$box yMax] > $spine_y1} {
    odb::dbRow_destroy $row
  }
}

# ------------------------------------------------------------
# Routing blockages
# ------------------------------------------------------------

# No top signal crosses a partition. Metal1 to Metal5 are blocked over each
# partition but for a 2 um strip along its pin edge; TopMetal1 is blocked by
# the partition's own obstruction, and TopMetal2 carries only supplies.
set strip [expr {round(2.0 * $dbu)}]
foreach inst $parts {
  set box [$inst getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  if {[$inst getOrient] eq "R0"} {
    set y0 [expr {$y0 + $strip}]
  } else {
    set y1 [expr {$y1 - $strip}]
  }
  foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $name] [$box xMin] $y0 [$box xMax] $y1
  }
}

# ------------------------------------------------------------
# Spine regions
# ------------------------------------------------------------

source [file join [file dirname [info script]] netlist.tcl]

# A box less the holes that overlap it, as a list of boxes
proc subtract {box holes} {
  set pieces [list $box]
  foreach hole $holes {
    lassign $hole hx0 hy0 hx1 hy1
    set next {}
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1
      if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
        lappend next $piece
        continue
      }
      if {$hx0 > $x0} { lappend next [list $x0 $y0 $hx0 $y1] }
      if {$hx1 < $x1} { lappend next [list $hx1 $y0 $x1 $y1] }
      set cx0 [expr {max($x0, $hx0)}]
      set cx1 [expr {min($x1, $hx1)}]
      if {$hy0 > $y0} { lappend next [list $cx0 $y0 $cx1 $hy0] }
      if {$hy1 < $y1} { lappend next [list $cx0 $hy1 $cx1 $y1] }
    }
    set pieces $next
  }
  return $pieces
}

proc make_region {name boxes insts} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
    $region addInst $inst
  }
  puts "Floorplan: region $name, [llength $boxes] boxes, [llength $insts] cells"
}

# The regions stop one row short of the partitions. The global placer
# counts a fixed instance that touches a region's edge as lying inside it.
set netlist $::env(RESULTS_DIR)/1_2_yosys.v
set modules [module_instances $netlist clu_top]
set row_h [expr {round(3.78 * $dbu)}]
set spine_y0 [expr {$spine_y0 + $row_h}]
set spine_y1 [expr {$spine_y1 - $row_h}]
set band  [expr {11 * $row_h}]

set reserved {}

# Clamps at each partition's pin cluster, the cells loaded by its outputs
# Repair keeps off the clamps and the nets into them. In run T6 it upsized
# 27 clamps and put 5 hold delay cells ahead of clamps, each on the
# always-on supply with an input that floats while the rail is off.
set clamped {}
set held_nets 0
set held_clamps 0
foreach inst $parts {
  set loads {}
  set xmin $die_w
  set xmax 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set xmin [expr {min($xmin, [$box xMin])}]
    set xmax [expr {max($xmax, [$box xMax])}]
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    [$iterm getNet] setDoNotTouch 1
    incr held_nets
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] ne $inst && [$load isInputSignal]} {
        lappend loads [$load getInst]
      }
    }
  }
  # Sorted by name: a sort of the odb handles follows their memory
  # addresses, which differ from run to run, and the regions' member order
  # then changed global placement between runs T19, T21 and T22.
  set loads [lmap entry [lsort -unique -index 0 [lmap load $loads { list [$load getName] $load }]] { lindex $entry 1 }]
  set clamps $loads

  # Clamp enables
  # Repair can't buffer a net into held clamps (RSZ-3006, run T7), so each
  # run of eight clamps along the pins gets an enable buffer of its own, and
  # repair buffers the enable's trunk to those buffers.
  set runs [dict create]
  foreach load $loads {
    set pin_x 0
    set enable ""
    foreach iterm [$load getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} continue
      if {[$net isDoNotTouch]} {
        foreach pin [$net getITerms] {
          if {[$pin getInst] eq $inst} { set pin_x [[$pin getBBox] xMin] }
        }
      } else {
        set enable $iterm
      }
    }
    if {$enable eq ""} {
      utl::error FLW 905 "Clamp [$load getName] has no enable input."
    }
    dict lappend runs [[$enable getNet] getName] [list $pin_x $enable]
  }
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
  set count 0
  dict for {trunk pins} $runs {
    set pins [lsort -integer -index 0 $pins]
    for {set first 0} {$first < [llength $pins]} {incr first 8} {
      set name "[$inst getName]_clamp_enable_$count"
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set net [odb::dbNet_create $block "${name}_net"]
      [$buffer findITerm A] connect [$block findNet $trunk]
      [$buffer findITerm X] connect $net
      foreach entry [lrange $pins $first [expr {$first + 7}]] {
        set enable [lindex $entry 1]
        $enable disconnect
        $enable connect $net
      }
      $net setDoNotTouch 1
      lappend loads $buffer
      incr count
    }
  }
  puts "Floorplan: [$inst getName] clamp enables on $count buffers"
  foreach clamp $clamps {
    $clamp setDoNotTouch 1
  }
  incr held_clamps [llength $clamps]
  set xmin [expr {($xmin / $site_w) * $site_w}]
  set xmax [expr {(($xmax + $site_w - 1) / $site_w) * $site_w}]
  if {[$inst getOrient] eq "R0"} {
    set box [list $xmin [expr {$spine_y1 - $band}] $xmax $spine_y1]
  } else {
    set box [list $xmin $spine_y0 $xmax [expr {$spine_y0 + $band}]]
  }
  make_region clamp_[$inst getName] [list $box] $loads
  lappend reserved $box
  lappend clamped {*}$loads
}
utl::info FLW 985 "Held from repair: $held_nets partition-output nets, $held_clamps clamps."

# Data flow from west to east
# The histogram alone is two fifths of the top's cell area, so the west
# group reaches to 53% of the width and the centre group to 93%, which puts
# both near 45% of their area after synthesis and leaves the east group, the
# sorter and the link, at about 30%. The groups fill the spine between its
# 42 um bands along the partitions; the detailed placer keeps every other
# cell out of a group's region, so the bands hold the clamps, port buffers
# and repair buffers.
set flow {
  west   {0.00 0.53 {cell_rx binner write_queue coarse_hist}}
  centre {0.53 0.93 {event_ctrl seed_select mode_merge apb_regs power_ctrl}}
  east   {0.93 1.00 {cluster_sort cluster_tx}}
}
set taken [dict create]
foreach inst $clamped {
  dict set taken $inst 1
}
dict for {part entry} $flow {
  lassign $entry from to names
  set prefixes {}
  foreach name $names {
    set count 0
    dict for {module instances} $modules {
      if {$module eq $name || [string match "$name\$*" $module]} {
        lappend prefixes {*}$instances
        incr count
      }
    }
    if {!$count} {
      utl::error FLW 904 "No instance of $name in $netlist."
    }
  }
  set insts {}
  foreach inst [instances_under $prefixes] {
    if {![dict exists $taken $inst]} { lappend insts $inst }
  }
  set x0 [expr {(round($from * $die_w) / $site_w) * $site_w}]
  set x1 [expr {(round($to * $die_w) / $site_w) * $site_w}]
  set span [list $x0 [expr {$spine_y0 + $band}] $x1 [expr {$spine_y1 - $band}]]
  make_region $part [subtract $span $reserved] $insts
}

# ============================================================
# strict_diodes.tcl
# Diodes for the gates that the kit's stricter antenna deck would flag
# ============================================================

# Sourced by eco.tcl after the routed repair and its antenna rounds, in the
# detailed-routing session. OpenROAD's antenna check credits a driver's
# diffusion on every layer, so its rounds pass a gate whose long wire lies on
# a layer below the one on which its driver joins; the kit's deck, with a
# diode counted only from the layer on which it joins, flags such gates
# (23 gate shapes on 11 pins in run T24, ratios 200.0 to 236.3). Here
# scripts/strict_antenna.py reckons every gate's ratio as that deck does, on
# a copy of the routed database in an openroad process of its own, and each
# gate at or over STRICT_ANTENNA_RATIO gets a diode beside it. Only the
# diodes move in legalisation; their nets are routed again from new global
# routes, and the reckoning is repeated. eco.tcl calls the rounds twice: once
# before the repair on the extracted wiring, so that the repair sees the
# diodes and the rerouted nets, and once after it, for the nets that the
# repair added or changed.

set ::strict_script [file normalize [file join [file dirname [info script]] ../../scripts/strict_antenna.py]]

# Gates at or over the ratio, as {instance pin net ratio layers} lists
proc strict_antenna_gates {stem} {
  set copy $::env(RESULTS_DIR)/$stem.odb
  set list $::env(REPORTS_DIR)/$stem.txt
  set log  $::env(LOG_DIR)/$stem.log
  write_db $copy
  file delete -force $list
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  set args [list --db $copy --threshold $::env(STRICT_ANTENNA_RATIO) --out $list]
  if {[info exists ::env(STRICT_ANTENNA_BLOCKS)] && $::env(STRICT_ANTENNA_BLOCKS) ne ""} {
    foreach block $::env(STRICT_ANTENNA_BLOCKS) {
      lappend args --block $block
    }
  }
  if {[catch {exec $openroad -python -exit $::strict_script {*}$args >& $log} message]} {
    utl::error FLW 940 "The stricter antenna reckoning failed (log $log): $message"
  }
  file delete -force $copy
  set handle [open $log]
  set summary [lsearch -all -inline -regexp [split [read $handle] "\n"] {^(INFO|PASS|FAIL) }]
  close $handle
  foreach line $summary {
    utl::info FLW 941 "Stricter antenna reckoning: $line"
  }
  if {![file exists $list]} {
    utl::error FLW 942 "The stricter antenna reckoning wrote no $list (log $log)."
  }
  set handle [open $list]
  set gates {}
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] ne ""} {
      lappend gates $line
    }
  }
  close $handle
  return $gates
}

# Rounds of diodes, named by pass; returns the diodes placed
proc strict_diode_rounds {pass max_rounds} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set spine_low  [expr {round($::env(SPINE_LOW) * $dbu)}]
  set spine_high [expr {round($::env(SPINE_HIGH) * $dbu)}]
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_strict_drc.rpt \
                    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  set total 0
  set done 0
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set gates [strict_antenna_gates 5_2_route_strict_${pass}_$round]
    if {![llength $gates]} {
      set done 1
      break
    }

    global_route -start_incremental
    set placed {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend placed $inst
      }
    }
    set nets [dict create]
    foreach line $gates {
      # Split, not read as a list: the names hold backslashes
      lassign [split $line " "] inst_name pin_name net_name ratio layers
      set inst [$block findInst $inst_name]
      set net  [$block findNet $net_name]
      if {$inst eq "NULL" || $net eq "NULL"} {
        utl::error FLW 943 "The stricter antenna reckoning names $inst_name/$pin_name on $net_name, which the database lacks."
      }
      if {[[$inst getMaster] isBlock]} {
        # A partition input: into the spine's row beside the pin
        set box [[$inst findITerm $pin_name] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {[$box yMin] >= $spine_high ? $spine_high - 4 * $dbu : $spine_low + 1 * $dbu}]
        set orient R0
      } else {
        # Abutting the gate's cell, in its row
        lassign [$inst getLocation] x y
        set x [expr {$x + [[$inst getMaster] getWidth]}]
        set orient [$inst getOrient]
      }
      set name "strict_diode_${pass}_$::strict_index"
      set new [odb::dbInst_create $block $diode $name]
      $new setOrient $orient
      $new setLocation $x $y
      $new setPlacementStatus PLACED
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      [$new findITerm A] connect $net
      $net setDoNotTouch $held
      dict set nets $net_name $net
      utl::info FLW 944 [format "Pass %s, round %d: diode %s beside %s/%s on %s (ratio %s on %s)." \
        $pass $round $name $inst_name $pin_name $net_name $ratio $layers]
      incr ::strict_index
    }
    global_connect
    detailed_placement
    foreach inst $placed {
      $inst setPlacementStatus PLACED
    }
    utl::info FLW 937 "Pass $pass, round $round: [llength $gates] diodes; placement violations: [check_placement -verbose]."

    # The diodes' nets are routed again from new global routes
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental -allow_congestion \
      -congestion_report_file $::env(REPORTS_DIR)/congestion_strict_${pass}_$round.rpt
    detailed_route {*}$route_args
    incr total [llength $gates]
  }
  if {!$done} {
    # The last round's diodes are judged once more
    set gates [strict_antenna_gates 5_2_route_strict_${pass}_final]
    if {[llength $gates]} {
      utl::warn FLW 939 "Pass $pass: [llength $gates] gates stay at or over the ratio of $::env(STRICT_ANTENNA_RATIO) after $max_rounds rounds (report 5_2_route_strict_${pass}_final.txt)."
    }
  }
  utl::info FLW 938 "Pass $pass: $total diodes for the stricter antenna deck."
  return $total
}

if {![info exists ::strict_index]} {
  set ::strict_index 0
}

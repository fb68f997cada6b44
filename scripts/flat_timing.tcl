# ============================================================
# flat_timing.tcl
# Flat timing of clu_top with its partitions
# ============================================================

# One corner and one mode per session, so that no generated or propagated
# clock mixes the corners. FLAT_PARASITICS = none times netlists without
# parasitics, which only serves a trial on synthesised netlists.

proc fail {text} {
  puts "FAIL $text"
  puts "FLAT FAIL"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

set corner      [setting FLAT_CORNER]
set mode        [setting FLAT_MODE]
set top_netlist [setting FLAT_TOP_NETLIST]
set part_netlist [setting FLAT_PART_NETLIST]
set sdc         [setting FLAT_SDC constraints/clu_top_$mode.sdc]
set parasitics  [setting FLAT_PARASITICS spef]
set partitions  {u_part0 u_part1 u_part2 u_part3}
# Kept apart, since the sum_only SDC sets a variable of its own named partitions
set flat_partitions $partitions

# ------------------------------------------------------------
# Libraries of the corner
# ------------------------------------------------------------

# The standard cells' views are the flow platform's, which the flow and the
# sign-off timing read. The kit's own copy is a later revision whose pin
# capacitances and tables differ: flat timing of run T20 read the histogram's
# worst path 0.178 ns slower on it than sign-off did.
set kit   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells [setting FLAT_CELL_LIB_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib]
switch -- $corner {
  slow {
    set libraries [list $cells/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib]
  }
  fast {
    set libraries [list $cells/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib]
  }
  default {
    fail "corner $corner is neither slow nor fast"
  }
}
if {$mode ni {func sum_only shift}} {
  fail "mode $mode is not func, sum_only or shift"
}

# ------------------------------------------------------------
# Inputs
# ------------------------------------------------------------

set inputs [concat $libraries [list $top_netlist $part_netlist $sdc]]
if {$parasitics ne "none"} {
  set top_spef  [setting FLAT_TOP_SPEF]
  set part_spef [setting FLAT_PART_SPEF]
  lappend inputs $top_spef $part_spef
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing $file"
  }
}
puts "INFO corner $corner, mode $mode"
puts "INFO top $top_netlist"
puts "INFO partition $part_netlist"

# ------------------------------------------------------------
# Link
# ------------------------------------------------------------

foreach library $libraries {
  read_liberty $library
}
read_verilog $part_netlist
read_verilog $top_netlist
link_design clu_top

# A module without a definition becomes a black box at link, with a warning only.
set unlinked {}
set leaves 0
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} {
    continue
  }
  incr leaves
  if {[get_property $instance liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
foreach partition $partitions {
  set instance [get_cells -quiet $partition]
  if {$instance eq "" || ![get_property $instance is_hierarchical]} {
    lappend unlinked "$partition (not linked to its netlist)"
  }
}
if {[llength $unlinked]} {
  puts "FAIL [llength $unlinked] unlinked instances, first [lrange $unlinked 0 4]"
  fail "link"
}
puts "PASS link: $leaves leaf instances, partitions $partitions linked to their netlist"

# ------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------

if {$parasitics eq "none"} {
  puts "INFO no parasitics read"
} else {
  read_spef $top_spef
  foreach partition $partitions {
    read_spef -path $partition $part_spef
  }
  report_parasitic_annotation

  # A driver without parasitics times its net as a bare pin. That stands only
  # where the driver has nothing to drive: an unused output (Q_N, a memory's
  # unread data), a clock tree's dummy load or an unread input port.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set listing [sta::redirect_string_end]
  if {![regexp {Found (\d+) partially unannotated drivers} $listing -> partial]} {
    fail "parasitics: no count of partially annotated drivers in the report"
  }
  # The unannotated drivers are listed first, the partially annotated ones
  # after their own heading.
  set unannotated 0
  set loaded {}
  foreach line [split $listing "\n"] {
    set name [string trim $line]
    if {[string match "Found * partially unannotated drivers*" $name]} {
      break
    }
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    incr unannotated
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      # A port's net carries the port's name.
      set driver [get_ports -quiet $name]
      set net    [get_nets -quiet $name]
    }
    if {$driver eq ""} {
      lappend loaded "$name (not found)"
      continue
    }
    if {$net eq ""} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_full_name $pin] ne [get_full_name $driver]} {
        lappend loaded "$name drives [get_full_name $pin]"
        break
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_full_name $port] ne [get_full_name $driver]} {
        lappend loaded "$name drives port [get_full_name $port]"
        break
      }
    }
  }
  set bad 0
  if {$partial > 0} {
    puts "FAIL parasitics: $partial drivers partially annotated"
    set bad 1
  }
  if {[llength $loaded]} {
    puts "FAIL parasitics: [llength $loaded] of $unannotated unannotated drivers have loads, first [lrange $loaded 0 4]"
    set bad 1
  }
  if {$bad} {
    fail "parasitics"
  }
  puts "PASS parasitics: every loaded driver annotated; $unannotated drivers without parasitics drive no load"
}

# ------------------------------------------------------------
# Constraints
# ------------------------------------------------------------

read_sdc $sdc

# A final netlist holds its clock trees. A synthesised one has none, and its
# clocks stay ideal.
# The port budgets refer to the registers' mean clock arrival, which the SDC
# measures as it is read. Read once, with ideal clocks, it put every port's
# delay at time 0 and hold on port paths read about one clock latency short
# (-2.3 ns at fast), so the SDC is read again over propagated clocks.
#
# The budgets are set against the mean arrival at the top's own registers,
# as the top's sign-off run and its timing views set them, with the
# partitions as blocks. In this flat netlist the SDC's measure would take
# the partitions' registers in too, which lie later on their own trees: in
# run T24 the reference of cluster_ready moved to a register inside u_part2
# at 4.490 ns, against the top's mean of 3.987 ns at slow, and the port
# path read 0.5 ns short. The measure is therefore given the top's
# registers alone while the SDC is read over propagated clocks.
if {$parasitics ne "none"} {
  set_propagated_clock [all_clocks]
  rename ::sta::all_registers ::sta::flat_all_registers
  proc ::sta::all_registers {args} {
    set found [::sta::flat_all_registers {*}$args]
    if {"-clock_pins" ni $args} { return $found }
    set kept {}
    foreach pin $found {
      if {[lindex [split [get_full_name $pin] /] 0] ni $::flat_partitions} { lappend kept $pin }
    }
    return $kept
  }
  read_sdc $sdc
  rename ::sta::all_registers {}
  rename ::sta::flat_all_registers ::sta::all_registers
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------
# Slack
# ------------------------------------------------------------

set failed 0
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  if {![string is double -strict $worst] || $worst > 1e29} {
    puts "FAIL $check: no constrained path"
    set failed 1
  } elseif {$worst < 0} {
    puts [format "FAIL %s WNS %.3f ns, TNS %.3f ns" $check $worst $total]
    set failed 1
  } else {
    puts [format "PASS %s WNS %.3f ns, TNS %.3f ns" $check $worst $total]
  }
}

# ------------------------------------------------------------
# Paths across the partition boundary
# ------------------------------------------------------------

set part_cells   [get_cells $partitions]
set part_outputs [get_pins -of_objects $part_cells -filter "direction == output"]
set part_inputs  {}
foreach pin [get_pins -of_objects $part_cells -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] ne "clk"} {
    lappend part_inputs $pin
  }
}

foreach {label pins} [list "partition outputs" $part_outputs "partition inputs" $part_inputs] {
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -path_delay $side -through $pins]
    if {[llength $paths] == 0} {
      puts "INFO $check through $label: no constrained path"
      continue
    }

    # With the rail off the clamps are held closed, so no path may leave a partition.
    if {$mode eq "sum_only" && $label eq "partition outputs"} {
      puts "FAIL $check through $label in sum_only: the clamps do not block them"
      set failed 1
    }
    set slack [get_property [lindex $paths 0] slack]
    puts [format "INFO %s through %s: worst slack %.3f ns" $check $label $slack]
    report_checks -path_delay $side -through $pins -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3
  }
}

if {$failed} {
  puts "FLAT FAIL"
  exit 1
}
puts "FLAT PASS"
exit 0

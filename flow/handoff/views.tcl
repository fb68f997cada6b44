# ============================================================
# views.tcl
# Parasitics and timing view of one level at one corner
# ============================================================

# One corner per openroad run: with several loaded, write_timing_model gives
# every view the slow corner's clock-to-output.
set corner $::env(HANDOFF_CORNER)
if {[llength $corner] != 1} {
  utl::error FLW 981 "Views are written with one corner loaded, not '$corner'."
}

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# ------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------

# The sign-off command's SPEF of the layout when its run left one, else the
# flow's own extraction. The kit's extraction rules are nominal only, so the
# extracted capacitance is scaled by the corner's factor.
if {$::env(HANDOFF_SPEF_IN) ne ""} {
  set spef $::env(HANDOFF_SPEF_IN)
} else {
  set scale $::env(HANDOFF_RC_SCALE)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
  set spef $::env(HANDOFF_SPEF)
  write_spef $spef
  utl::info FLW 982 "Extracted with $::env(HANDOFF_RCX_RULES), capacitance times $scale."
}

# The sign-off command writes '|' as the divider of a flat layout, where a
# slash is part of a name.
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# Parasitics of another layout leave loaded nets bare. Drivers of unloaded
# nets (open Q_N pins, clock-tree dummy loads) are unannotated by nature.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [sta::redirect_string_end]
suppress_message STA 361
suppress_message STA 101
set bare {}
foreach line [split $unannotated "\n"] {
  if {![string match " *" $line]} continue
  set name [string trim $line]
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  utl::error FLW 984 "[llength $bare] loaded nets have no parasitics in $spef, such as [lindex $bare 0]."
}
utl::info FLW 985 "Every loaded net is annotated from $spef."

# ------------------------------------------------------------
# Functional constraints without the input driver
# ------------------------------------------------------------

set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# The parent's tree counts this level's insertion delay from the view.
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------
# Timing view
# ------------------------------------------------------------

write_timing_model -library_name $::env(HANDOFF_NAME)_$corner -cell_name $::env(HANDOFF_NAME) \
  $::env(HANDOFF_LIB)

# ============================================================
# post_global_route.tcl
# Last electrical repair, timing and overflow after global routing
# ============================================================

# Hold buffers and the antenna repair come after the stage's own design
# repair, and left about 100 slew and capacitance misses on the routed
# estimate (run T6), so repair runs once more on it.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_last_repair.rpt
estimate_parasitics -global_routing

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ============================================================
# post_global_route.tcl
# Timing, electrical misses and overflow after global routing
# ============================================================

# Hold buffers and the antenna repair come after the stage's own design
# repair. A repair here on the routed estimate fixed 36 slew, 68 fanout
# and 26 capacitance misses with 177 buffers, but the incremental routing
# of those nets had not ended after 15 minutes (run T6), so the stage only
# reports them; the electrical check after routing judges what is left.
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

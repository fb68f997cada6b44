# ============================================================
# repair.tcl
# Setup repair on the legal placement
# ============================================================

# The stock flow repairs timing only after the clock tree. The top is
# repaired here as well, then legalised again.

# The detailed placement stage loads the platform's wire parasitics after
# the design's, so the design's are set again.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Long wires buffered
# Unbuffered nets of over a millimetre on small drivers set the worst paths
# and most antenna violations in runs T7 and T12.
repair_design -max_wire_length 500 -slew_margin 20 -cap_margin 20 -verbose
repair_timing_helper -setup
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
utl::info FLW 931 "Placement violations after repair: [check_placement -verbose]."
estimate_parasitics -placement

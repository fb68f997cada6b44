# ============================================================
# after_global_place.tcl
# Blockages, scan chains, regions and partition clock gates
# ============================================================

source [file join [file dirname [info script]] blockages.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] regions_release.tcl]
source [file join [file dirname [info script]] part_gates.tcl]

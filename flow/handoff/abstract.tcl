# ============================================================
# abstract.tcl
# Abstract and netlists of one level
# ============================================================

read_db $::env(HANDOFF_DB)

set block [ord::get_db_block]
if {[$block getName] ne $::env(HANDOFF_NAME)} {
  utl::error FLW 983 "$::env(HANDOFF_DB) holds [$block getName], not $::env(HANDOFF_NAME)."
}

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
write_verilog $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST_PG)

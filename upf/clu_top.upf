# ============================================================
# clu_top.upf
# Power intent of the always-on top and switched partitions
# ============================================================

upf_version 2.1

# ------------------------------------------------------------
# Supply ports and nets
# ------------------------------------------------------------

create_supply_port VDD  -direction in
create_supply_port VDDP -direction in
create_supply_port VSS  -direction in

create_supply_net VDD
create_supply_net VDDP
create_supply_net VSS

connect_supply_net VDD  -ports VDD
connect_supply_net VDDP -ports VDDP
connect_supply_net VSS  -ports VSS

create_supply_set always_on   -function {power VDD}  -function {ground VSS}
create_supply_set partitions  -function {power VDDP} -function {ground VSS}

# ------------------------------------------------------------
# Domains
# ------------------------------------------------------------

create_power_domain top -include_scope -supply {primary always_on}
create_power_domain part -elements {u_part0 u_part1 u_part2 u_part3} -supply {primary partitions}

# ------------------------------------------------------------
# Isolation
# ------------------------------------------------------------

# The clamps are already in the RTL: one clamp_and on every output of each
# partition, in the top on VDD. Each partition's clamps share one enable,
# clamp_release | test_mode, so they pass while power_ctrl's clamp_release
# register is 1 or test_mode is 1, and hold 0 otherwise. The hand-off
# rewrites this section for the delivered netlist, whose flow removed the
# unloaded credit_index clamps.
for {set partition 0} {$partition < 4} {incr partition} {
  set clamp_cells {}
  for {set bit 0} {$bit < 95} {incr bit} {
    lappend clamp_cells [list g_part\[$partition\]/u_part_clamp/g_bit\[$bit\]/u_and/u_cell X]
  }
  set_isolation partition_outputs_$partition -domain part -applies_to outputs \
    -isolation_supply always_on -clamp_value 0 -location parent \
    -isolation_signal g_part\[$partition\]/u_part_clamp/enable -isolation_sense low \
    -instance $clamp_cells
}

# ------------------------------------------------------------
# Power states
# ------------------------------------------------------------

add_power_state always_on -supply \
  -state {on -supply_expr {power == `{FULL_ON, 1.2} && ground == `{FULL_ON, 0.0}} -simstate NORMAL}

add_power_state partitions -supply \
  -state {on  -supply_expr {power == `{FULL_ON, 1.2} && ground == `{FULL_ON, 0.0}} -simstate NORMAL} \
  -state {off -supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}} -simstate CORRUPT}

add_power_state top -domain \
  -state {func     -logic_expr {always_on == on && partitions == on}} \
  -state {sum_only -logic_expr {always_on == on && partitions == off}}

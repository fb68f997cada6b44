#!/usr/bin/env python3
# ============================================================
# upf.py
# Power intent written for a delivered netlist
# ============================================================

"""Writes the hand-off UPF of clu_top from upf/clu_top.upf and a netlist.

The source names the RTL's clamps. The netlist that is delivered holds only
those the flow kept, under flat names, and their enable is the net that the
synthesised OR of clamp_release and test_mode drives. The isolation section
of the source is replaced by strategies that list exactly the netlist's
clamps and name that net.
"""

import argparse
import pathlib
import sys

import netlist_clamps

parser = argparse.ArgumentParser()
parser.add_argument("--source", required=True, type=pathlib.Path)
parser.add_argument("--netlist", required=True, type=pathlib.Path)
parser.add_argument("--out", required=True, type=pathlib.Path)
arguments = parser.parse_args()

source = arguments.source.read_text()
head, isolation, tail = netlist_clamps.split_isolation(source)
module = netlist_clamps.read_netlist(arguments.netlist)
clamps = netlist_clamps.find_clamps(module)
if not clamps:
    sys.exit(f"upf.py: no clamp instance in {arguments.netlist}")

lines = [
    "# ------------------------------------------------------------",
    "# Isolation",
    "# ------------------------------------------------------------",
    "",
    f"# Written by flow/handoff/upf.py from {arguments.netlist.name}: the clamps",
    "# that the netlist holds, one strategy a partition. Each clamp's enable",
    "# (pin B) is the named net, which is clamp_release | test_mode, so the",
    "# clamps also pass while test_mode is 1.",
]
for partition in sorted(clamps):
    members = clamps[partition]
    signals = sorted({netlist_clamps.enable_root(module, name) for name in members})
    if len(signals) != 1:
        sys.exit(f"upf.py: the clamps of partition {partition} have enables {signals}")
    lines += [
        "",
        f"set_isolation partition_outputs_{partition} -domain part -applies_to outputs \\",
        "  -isolation_supply always_on -clamp_value 0 -location parent \\",
        f"  -isolation_signal {{{signals[0]}}} -isolation_sense low \\",
        "  -instance {",
    ]
    lines += [f"    {{{{{name}}} X}}" for name in sorted(members, key=netlist_clamps.bit_order)]
    lines.append("  }")

arguments.out.write_text(head + "\n".join(lines) + "\n\n" + tail)
print(f"upf.py: {sum(len(members) for members in clamps.values())} clamps in {len(clamps)} strategies")

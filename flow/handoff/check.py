#!/usr/bin/env python3
# ============================================================
# check.py
# Hand-off views of one level checked together
# ============================================================

import argparse
import filecmp
import pathlib
import re
import statistics
import sys

import netlist_clamps

VOLTAGE = {"slow": 1.08, "typ": 1.20, "fast": 1.32}

parser = argparse.ArgumentParser()
parser.add_argument("folder", type=pathlib.Path)
parser.add_argument("--name", required=True)
parser.add_argument("--gds", required=True, type=pathlib.Path, help="the layout that was copied")
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
parser.add_argument("--supplies", nargs="+", required=True)
parser.add_argument("--upf", type=pathlib.Path)
arguments = parser.parse_args()

folder = arguments.folder
name = arguments.name
failures = []


def report(passed, text):
    print(f"{'PASS' if passed else 'FAIL'} {name} {text}")
    if not passed:
        failures.append(text)


def text_of(path):
    if not path.is_file() or path.stat().st_size == 0:
        report(False, f"missing or empty {path}")
        return None
    return path.read_text(errors="replace")


def bits(declarations):
    """Bit names of Verilog port declarations such as 'input [3:0] a;'."""
    found = set()
    for direction, width, names in declarations:
        for port in (item.strip() for item in names.split(",")):
            if not port:
                continue
            if width:
                high, low = map(int, width.split(":"))
                found.update(f"{port}[{index}]" for index in range(min(high, low), max(high, low) + 1))
            else:
                found.add(port)
    return found


# ------------------------------------------------------------
# Layout
# ------------------------------------------------------------

gds = folder / f"{name}.gds"
if not arguments.gds.is_file():
    report(False, f"missing source layout {arguments.gds}")
elif not gds.is_file():
    report(False, f"missing {gds}")
else:
    with open(gds, "rb") as handle:
        header = handle.read(4)
    report(header == b"\x00\x06\x00\x02" and filecmp.cmp(gds, arguments.gds, shallow=False),
           f"GDS is a stream file equal to {arguments.gds}")

# ------------------------------------------------------------
# Abstract
# ------------------------------------------------------------

lef_pins = set()
lef_supplies = set()
lef = text_of(folder / f"{name}.lef")
if lef is not None:
    macro = re.search(rf"^MACRO {re.escape(name)}\n(.*?)^END {re.escape(name)}", lef, re.S | re.M)
    report(macro is not None and "CLASS BLOCK" in macro[1], f"LEF has the block macro {name}")
    if macro:
        bare = []
        for pin, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", macro[1], re.S | re.M):
            supply = re.search(r"USE (POWER|GROUND)", body)
            (lef_supplies if supply else lef_pins).add(pin)
            # Antenna values, for the integrator's router and antenna check:
            # a gate area on each input (a diode's diffusion on an unread
            # one) and a diffusion area on each output
            # (or the comment of an input that reaches nothing inside)
            wanted = "ANTENNADIFFAREA" if "DIRECTION OUTPUT" in body else "ANTENNA(GATE|DIFF)AREA"
            open_input = "DIRECTION INPUT" in body and "# antenna: no gate or diffusion inside" in body
            if not supply and not open_input and not re.search(rf"^\s*{wanted} [\d.]+ ;", body, re.M):
                bare.append(pin)
        report(not bare, f"LEF antenna values on every signal pin"
               + (f": {len(bare)} without, the first {bare[0]}" if bare else ""))
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro[1])
        report(size is not None, f"LEF size {size[1]} by {size[2]} um" if size else "LEF has no SIZE")
    report(bool(lef_pins), f"LEF has {len(lef_pins)} signal pins")
    report(lef_supplies == set(arguments.supplies),
           f"LEF supply pins {sorted(lef_supplies)} are {sorted(arguments.supplies)}")

# ------------------------------------------------------------
# Netlists
# ------------------------------------------------------------

declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+:\d+)\]\s*)?([^;]+);", re.M)
for suffix, with_supplies in (("", False), ("_pg", True)):
    netlist = text_of(folder / f"{name}{suffix}.v")
    if netlist is None:
        continue
    module = re.search(rf"^module {re.escape(name)}\b(.*?)^endmodule", netlist, re.S | re.M)
    if not module:
        report(False, f"{name}{suffix}.v has no module {name}")
        continue
    ports = bits(declaration.findall(module[1]))
    signals = ports - set(arguments.supplies)
    report(signals == lef_pins, f"{name}{suffix}.v ports match the LEF's signal pins ({len(signals)})"
           + ("" if signals == lef_pins else f", differing {sorted(signals ^ lef_pins)[:4]}"))
    supplies = ports & set(arguments.supplies)
    if with_supplies:
        report(supplies == set(arguments.supplies), f"{name}{suffix}.v has the supply ports {sorted(supplies)}")
    else:
        report(not supplies, f"{name}{suffix}.v has no supply port")

# ------------------------------------------------------------
# Timing views
# ------------------------------------------------------------

delays = {}
for corner in arguments.corners:
    liberty = text_of(folder / f"{name}_{corner}.lib")
    if liberty is None:
        continue
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", liberty)
    report(re.search(rf'library \({re.escape(name)}_{corner}\)', liberty) is not None
           and re.search(rf'cell \("{re.escape(name)}"\)', liberty) is not None,
           f"{name}_{corner}.lib holds library {name}_{corner} and cell {name}")
    report(voltage is not None and abs(float(voltage[1]) - VOLTAGE[corner]) < 1e-6,
           f"{name}_{corner}.lib at {voltage[1] if voltage else 'no'} V, the {corner} corner's {VOLTAGE[corner]} V")
    # write_timing_model gives the supplies as plain input pins without arcs.
    pins = set(re.findall(r'^\s*pin\("([^"]+)"\)', liberty, re.M)) - set(arguments.supplies)
    report(pins == lef_pins, f"{name}_{corner}.lib signal pins match the LEF's ({len(pins)})"
           + ("" if pins == lef_pins else f", differing {sorted(pins ^ lef_pins)[:4]}"))
    # Clock-to-output at the smallest load, mean over the outputs
    arcs = re.findall(r"timing_type : rising_edge;\s*cell_rise\(\w+\) \{\s*index_1\([^)]*\);\s*values\(\"([\d.eE+-]+)",
                      liberty)
    report(bool(arcs), f"{name}_{corner}.lib has {len(arcs)} clock-to-output arcs")
    if arcs:
        delays[corner] = statistics.mean(map(float, arcs))

# A view written with several corners loaded gets the slow corner's delays.
ordered = [corner for corner in ("fast", "typ", "slow") if corner in delays]
if len(ordered) > 1:
    values = [delays[corner] for corner in ordered]
    report(all(low < high for low, high in zip(values, values[1:])),
           "mean clock-to-output rises from fast to slow: "
           + ", ".join(f"{corner} {delays[corner]:.3f} ns" for corner in ordered))

# ------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------

for corner in arguments.corners:
    path = folder / f"{name}_{corner}.spef"
    if not path.is_file():
        report(False, f"missing {path}")
        continue
    with open(path, errors="replace") as handle:
        head = handle.read(1 << 16)
    design = re.search(r'^\*DESIGN "([^"]+)"', head, re.M)
    unit = re.search(r"^\*C_UNIT (\S+) (\w+)", head, re.M)
    nets = sum(line.startswith("*D_NET") for line in open(path, errors="replace"))
    report(design is not None and design[1] == name and unit is not None and nets > 0,
           f"{name}_{corner}.spef of design {design[1] if design else '?'}, "
           f"C_UNIT {' '.join(unit.groups()) if unit else '?'}, {nets} nets")

# ------------------------------------------------------------
# Constraints and power intent
# ------------------------------------------------------------

sibling = re.compile(r"^\s*source\s+\[file join \$constraints (\S+)\]", re.M)
for mode in arguments.modes:
    sdc = text_of(folder / "sdc" / f"{name}_{mode}.sdc")
    if sdc is None:
        continue
    missing = [file for file in sibling.findall(sdc) if not (folder / "sdc" / file).is_file()]
    report(not missing and "create_clock" in sdc, f"sdc/{name}_{mode}.sdc with its clocks and sourced files"
           + (f", missing {missing}" if missing else ""))

# The delivered UPF against its source and the delivered netlist
if arguments.upf:
    upf = text_of(folder / arguments.upf.name)
    netlist_path = folder / f"{name}.v"
    if upf is not None and netlist_path.is_file():
        for passed, text in netlist_clamps.check_upf(upf, arguments.upf.read_text(),
                                                     netlist_clamps.read_netlist(netlist_path)):
            report(passed, f"{arguments.upf.name} {text}")
    else:
        report(False, f"missing {netlist_path} or {arguments.upf.name} for the power intent")

# ------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------

table = text_of(folder / "scan_chains.txt")
if table is not None:
    chains = [line.split() for line in table.splitlines() if line and not line.startswith("#")]
    scan_ins = {pin for pin in lef_pins if pin.startswith("scan_in[")}
    report(len(chains) == len(scan_ins) and all(row[3].isdigit() and int(row[3]) > 0 for row in chains),
           f"scan_chains.txt lists {len(chains)} chains for {len(scan_ins)} scan inputs")

table = text_of(folder / "pin_map.txt")
if table is not None:
    counted = sum(int(line.split()[1]) for line in table.splitlines() if line and not line.startswith("#"))
    report(counted == len(lef_pins), f"pin_map.txt places {counted} of the LEF's {len(lef_pins)} signal pins")

print(f"HANDOFF {'FAIL' if failures else 'PASS'} {name}: {len(failures)} failed")
sys.exit(1 if failures else 0)

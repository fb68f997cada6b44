#!/usr/bin/env python3
# ============================================================
# pin_map.py
# Pin sides and layers of a LEF abstract
# ============================================================

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

text = open(arguments.lef).read()
size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
if not size:
    sys.exit(f"FAIL no SIZE in {arguments.lef}")
width, height = map(float, size.groups())


def side(box):
    x_low, y_low, x_high, y_high = box
    touching = [name for name, hit in (("west", x_low <= 0), ("east", x_high >= width),
                                       ("south", y_low <= 0), ("north", y_high >= height)) if hit]
    return touching[0] if len(touching) == 1 else "inside"


# ------------------------------------------------------------
# Pins and their shapes
# ------------------------------------------------------------

groups = collections.OrderedDict()
supplies = []
for pin, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
    shapes = []
    layer = None
    for line in body.splitlines():
        if match := re.match(r"\s*LAYER (\S+) ;", line):
            layer = match[1]
        elif match := re.match(r"\s*RECT\s+([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+) ;", line):
            shapes.append((layer, tuple(map(float, match.groups()))))
    if re.search(r"USE (POWER|GROUND)", body):
        supplies.append((pin, shapes))
        continue
    name = re.sub(r"\[\d+\]$", "", pin)
    groups.setdefault(name, []).extend(shapes)
    groups[name + "#count"] = groups.get(name + "#count", 0) + 1

# ------------------------------------------------------------
# Table by port group
# ------------------------------------------------------------

lines = [f"# {arguments.lef}: {width:.2f} x {height:.2f} um",
         f"# {'group':<16} {'pins':>5}  {'side':<12} {'layer':<16} {'from (um)':>10} {'to (um)':>10}"]
for name, shapes in groups.items():
    if name.endswith("#count"):
        continue
    sides = sorted({side(box) for _, box in shapes})
    layers = sorted({layer for layer, _ in shapes})
    along = [((box[0] + box[2]) / 2 if side(box) in ("south", "north") else (box[1] + box[3]) / 2)
             for _, box in shapes]
    lines.append(f"{name:<18} {groups[name + '#count']:>5}  {','.join(sides):<12} {','.join(layers):<16} "
                 f"{min(along):>10.2f} {max(along):>10.2f}")

# Supplies: taps by their nearest edge, straps that cross the whole block
def nearest(box):
    centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    return min((centre_x, "west"), (width - centre_x, "east"), (centre_y, "south"), (height - centre_y, "north"))[1]


for name, shapes in supplies:
    layers = sorted({layer for layer, _ in shapes})
    straps = [box for _, box in shapes if box[1] <= 0 and box[3] >= height or box[0] <= 0 and box[2] >= width]
    if straps:
        pitch = sorted((box[0] + box[2]) / 2 for box in straps)
        lines.append(f"# supply {name}: {len(straps)} straps on {','.join(layers)}, "
                     f"{straps[0][2] - straps[0][0]:.2f} um wide, centres {pitch[0]:.2f} to {pitch[-1]:.2f} um")
        continue
    lines.append(f"# supply {name}: {len(shapes)} taps on {','.join(layers)}")
    for layer, box in shapes:
        lines.append(f"#   {nearest(box):<6} centre {(box[0] + box[2]) / 2:8.2f} {(box[1] + box[3]) / 2:8.2f}"
                     f"  size {box[2] - box[0]:.2f} x {box[3] - box[1]:.2f}")

open(arguments.out, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))

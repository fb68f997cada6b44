# ============================================================
# cell_classes.py
# Placed standard cells of a database by class
# ============================================================

# Run as: openroad -python -exit scripts/cell_classes.py -- DB [DB ...]
# Prints one column per database. Buffers are every sg13g2_buf or clkbuf
# cell that is neither a hold cell nor a tree dummy load; the flow names
# hold cells hold*, tree dummy loads clkload* and tree buffers clkbuf_*.

import re
import sys

import odb
from openroad import Design, Tech

CLASSES = ["logic cells", "of which registers", "of which clock gates", "buffers",
           "of which clock tree", "hold cells", "clock tree dummy loads", "tie cells",
           "antenna diodes", "fill", "macros", "all placed standard cells", "all but fill"]


def classify(inst):
    master = inst.getMaster()
    name = master.getName()
    label = inst.getName()
    if master.isBlock():
        return ["macros"]
    if re.match(r"sg13g2_(fill|decap)", name):
        return ["fill"]
    if re.match(r"sg13g2_antenna", name):
        return ["antenna diodes"]
    if re.match(r"sg13g2_tie", name):
        return ["tie cells"]
    if "clkload" in label:
        return ["clock tree dummy loads"]
    if re.match(r"sg13g2_(buf|clkbuf|dlygate)", name):
        if re.match(r"(.*/)?hold\d+", label):
            return ["hold cells"]
        if re.match(r"(.*/)?clkbuf_", label):
            return ["buffers", "of which clock tree"]
        return ["buffers"]
    classes = ["logic cells"]
    if master.isSequential() and not re.match(r"sg13g2_slgcp", name):
        classes.append("of which registers")
    if re.match(r"sg13g2_slgcp", name):
        classes.append("of which clock gates")
    return classes


def count(path):
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    totals = dict.fromkeys(CLASSES, 0)
    for inst in design.getBlock().getInsts():
        classes = classify(inst)
        for label in classes:
            totals[label] += 1
        if "macros" not in classes:
            totals["all placed standard cells"] += 1
            if "fill" not in classes:
                totals["all but fill"] += 1
    return totals


def main(paths):
    if not paths:
        sys.exit("usage: cell_classes.py DB [DB ...]")
    columns = [count(path) for path in paths]
    for path in paths:
        print(f"# {path}")
    for label in CLASSES:
        print(f"{label:28s}" + "".join(f"{column[label]:>12,d}" for column in columns))


main([argument for argument in sys.argv[1:] if argument != "--"])

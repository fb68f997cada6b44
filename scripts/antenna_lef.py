#!/usr/bin/env python3
# ============================================================
# antenna_lef.py
# Antenna values of a hardened block's abstract, from its layout
# ============================================================
"""Write ANTENNAGATEAREA on the input pins and ANTENNADIFFAREA on the output
pins of an abstract LEF that OpenROAD's write_abstract_lef wrote without them.

Run inside OpenROAD's Python:

    openroad -python -exit scripts/antenna_lef.py --db BLOCK.odb --lef BLOCK.lef

The values are taken from the block's database by query. For each port,
the net that the port drives inside the block is followed to its
instance pins:

- an input pin's gate area is the sum of the gate areas (the LEF
  ANTENNAGATEAREA of the default oxide model) of every instance input on
  the port's net, antenna diodes having none;
- an input that the block does not read, whose net ends on its antenna
  diode alone, gets that diode's ANTENNADIFFAREA and no gate area, and
  one whose net reaches no instance at all gets a comment saying so
  (OPEN_INPUT) in place of a value;
- an output pin's diffusion area is the sum of the diffusion areas
  (ANTENNADIFFAREA) of the outputs that drive the port's net. Diodes on
  an output net are left out, since a checker that reads the value
  credits it on every layer and the kit's deck credits a diode only from
  the layer on which it joins.

The areas are written without a LAYER, so that they hold on every layer,
and the LEF is rewritten in place. The script stops with an error when a
pin of the LEF has no port in the database, a signal pin of the database
has no pin in the LEF, an input reaches neither a gate nor a diode or an
output no driver (a floating pin whose area would read as 0), or when the LEF holds
antenna values already.
"""

import argparse
import re
import sys

import odb

DIODE = "sg13g2_antennanp"
# The comment that marks an input with no instance pin inside; the hand-off
# check accepts it in place of an antenna value
OPEN_INPUT = "# antenna: no gate or diffusion inside, the input is not read"


def gate_area(mterm):
    model = mterm.getDefaultAntennaModel()
    if model is None:
        return 0.0
    return sum(area for area, _layer in model.getGateArea())


def diff_area(mterm):
    return sum(area for area, _layer in mterm.getDiffArea())


def port_areas(block):
    """Gate or diffusion area of each signal port, by port name."""
    areas = {}
    problems = []
    unread = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        net = bterm.getNet()
        io_type = bterm.getIoType()
        if net is None:
            problems.append(f"{name}: no net")
            continue
        if io_type == "INPUT":
            total = sum(gate_area(iterm.getMTerm()) for iterm in net.getITerms()
                        if iterm.isInputSignal())
            diodes = sum(diff_area(iterm.getMTerm()) for iterm in net.getITerms()
                         if iterm.getInst().getMaster().getName() == DIODE)
            if total > 0.0:
                areas[name] = ("ANTENNAGATEAREA", total)
            elif diodes > 0.0:
                # An input that the block does not read ends on its diode
                areas[name] = ("ANTENNADIFFAREA", diodes)
                unread.append(name)
            elif len(net.getITerms()) == 0 and len(net.getBTerms()) == 1:
                # An input with nothing inside: no gate to protect
                areas[name] = (None, 0.0)
                unread.append(name)
            else:
                problems.append(f"{name}: input with neither a gate nor a diode on its net")
        elif io_type == "OUTPUT":
            total = sum(diff_area(iterm.getMTerm()) for iterm in net.getITerms()
                        if iterm.isOutputSignal())
            if total <= 0.0:
                problems.append(f"{name}: output with no driver on its net")
            areas[name] = ("ANTENNADIFFAREA", total)
        else:
            problems.append(f"{name}: direction {io_type} is not handled")
    return areas, problems, unread


def annotate(text, areas):
    """The LEF text with one antenna statement after each pin's USE line."""
    if "ANTENNAGATEAREA" in text or "ANTENNADIFFAREA" in text:
        raise ValueError("the LEF holds antenna values already")
    out = []
    seen = set()
    pin = None
    for line in text.splitlines(keepends=True):
        match = re.match(r"^\s*PIN\s+(\S+)\s*$", line)
        if match:
            pin = match.group(1)
        out.append(line)
        if pin is not None and re.match(r"^\s*USE\s+\w+\s*;", line):
            if pin in areas:
                keyword, value = areas[pin]
                if keyword is None:
                    out.append(f"    {OPEN_INPUT}\n")
                else:
                    out.append("    ANTENNAMODEL OXIDE1 ;\n")
                    out.append(f"      {keyword} {value:.4f} ;\n")
                seen.add(pin)
            elif not re.match(r"^\s*USE\s+(POWER|GROUND)\s*;", line):
                raise ValueError(f"pin {pin} of the LEF has no signal port in the database")
            pin = None
    missing = sorted(set(areas) - seen)
    if missing:
        raise ValueError(f"{len(missing)} ports have no pin in the LEF, the first {missing[0]}")
    return "".join(out), len(seen)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True)
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()

    areas, problems, unread = port_areas(block)
    if problems:
        for problem in problems[:20]:
            print(f"ERROR {problem}")
        print(f"ERROR {len(problems)} ports without an antenna value; the LEF is left as it was")
        return 1
    with open(args.lef) as handle:
        text = handle.read()
    try:
        text, count = annotate(text, areas)
    except ValueError as error:
        print(f"ERROR {args.lef}: {error}")
        return 1
    with open(args.lef, "w") as handle:
        handle.write(text)
    inputs = [value for keyword, value in areas.values() if keyword == "ANTENNAGATEAREA"]
    open_inputs = sorted(name for name, (keyword, _) in areas.items() if keyword is None)
    outputs = [value for name, (keyword, value) in areas.items()
               if keyword == "ANTENNADIFFAREA" and name not in unread]
    diode_inputs = sorted(set(unread) - set(open_inputs))
    if diode_inputs:
        print(f"INFO {len(diode_inputs)} unread inputs carry their diode's diffusion area: {' '.join(diode_inputs)}")
    if open_inputs:
        print(f"INFO {len(open_inputs)} inputs reach nothing inside and carry the comment "
              f"'{OPEN_INPUT}': {' '.join(open_inputs)}")
    print(f"INFO {block.getName()}: antenna values on {count} pins of {args.lef}: "
          f"{len(inputs)} inputs, gate area {min(inputs):.4f} to {max(inputs):.4f} um2; "
          f"{len(outputs)} outputs, diffusion area {min(outputs):.4f} to {max(outputs):.4f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())

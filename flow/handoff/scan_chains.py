# ============================================================
# scan_chains.py
# Scan chain lengths and clocks from a routed database
# ============================================================

import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("odb", help="final database of one level")
parser.add_argument("--out", required=True, help="chain table to write")
parser.add_argument("--block-chains", help="chain table of the hardened block inside, for the lengths through it")
arguments = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, arguments.odb)
block = db.getChip().getBlock()

# Cells that pass the scan data unchanged or inverted
PASSING = re.compile(r"^sg13g2_(buf|inv|dlygate\w*|dlyb)_\d+$")
CLAMP = re.compile(r"^sg13g2_and2_\d+$")


def passes(inst):
    name = inst.getMaster().getName()
    return PASSING.match(name) or (CLAMP.match(name) and "u_part_clamp/" in inst.getName())


def is_scan_flop(inst):
    return inst.findITerm("SCD") is not None and inst.findITerm("SCE") is not None


def signal_iterms(inst, io_type):
    return [iterm for iterm in inst.getITerms()
            if iterm.getIoType() == io_type and iterm.getSigType() not in ("POWER", "GROUND")]


def port_index(name, port):
    match = re.fullmatch(rf"{port}\[(\d+)\]", name)
    return int(match[1]) if match else None


# ------------------------------------------------------------
# Next element of a chain
# ------------------------------------------------------------

def next_elements(net):
    """Scan data pins, block scan inputs and scan_out ports that net reaches through passing cells."""
    found = []
    inverted = 0
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and port_index(bterm.getName(), "scan_out") is not None:
                found.append(("port", bterm, parity))
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if inst.getMaster().isBlock():
                if port_index(pin, "scan_in") is not None:
                    found.append(("block", iterm, parity))
            elif pin == "SCD" and is_scan_flop(inst):
                found.append(("flop", iterm, parity))
            elif passes(inst):
                inverting = inst.getMaster().getName().startswith("sg13g2_inv")
                for output in signal_iterms(inst, "OUTPUT"):
                    if output.getNet() is not None:
                        pending.append((output.getNet(), parity ^ inverting))
    return found


# ------------------------------------------------------------
# Clock port behind a clock pin
# ------------------------------------------------------------

clock_of_net = {}


def clock_port(net):
    if net is None:
        return "none"
    key = net.getName()
    if key in clock_of_net:
        return clock_of_net[key]
    port = "none"
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            port = bterm.getName()
    for iterm in net.getITerms():
        if iterm.getIoType() != "OUTPUT":
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        source = inst.findITerm("CLK") if master.startswith("sg13g2_slgcp") else inst.findITerm("A")
        if source is not None and (master.startswith("sg13g2_slgcp") or PASSING.match(master)):
            port = clock_port(source.getNet())
        else:
            port = f"{inst.getName()}/{iterm.getMTerm().getName()}"
    clock_of_net[key] = port
    return port


# ------------------------------------------------------------
# Walk every chain
# ------------------------------------------------------------

inner = {}
if arguments.block_chains:
    for line in open(arguments.block_chains):
        fields = line.split()
        if fields and fields[0].isdigit():
            inner[int(fields[0])] = int(fields[3])

scan_ins = sorted((index, bterm) for bterm in block.getBTerms()
                  if (index := port_index(bterm.getName(), "scan_in")) is not None)
all_flops = {inst.getName() for inst in block.getInsts() if is_scan_flop(inst)}
on_chains = set()
errors = []
rows = []

for chain, bterm in scan_ins:
    net = bterm.getNet()
    own = 0
    through = []
    clocks = set()
    parity = 0
    end = None
    while net is not None:
        found = next_elements(net)
        if len(found) != 1:
            names = [item[1].getName() if item[0] == "port" else item[1].getInst().getName() for item in found]
            errors.append(f"chain {chain}: net {net.getName()} reaches {len(found)} scan elements {names[:4]}")
            break
        kind, term, step = found[0]
        parity ^= step
        if kind == "port":
            end = port_index(term.getName(), "scan_out")
            break
        inst = term.getInst()
        if kind == "block":
            index = port_index(term.getMTerm().getName(), "scan_in")
            through.append(f"{inst.getName()}:{index}")
            clocks.add(clock_port(inst.findITerm("clk").getNet()))
            if index not in inner and arguments.block_chains:
                errors.append(f"chain {chain}: no length for chain {index} of {inst.getName()}")
            own += inner.get(index, 0)
            output = inst.findITerm(f"scan_out[{index}]")
            net = output.getNet() if output is not None else None
            continue
        if inst.getName() in on_chains:
            errors.append(f"chain {chain}: {inst.getName()} reached twice")
            break
        on_chains.add(inst.getName())
        own += 1
        clocks.add(clock_port(inst.findITerm("CLK").getNet()))
        net = inst.findITerm("Q").getNet()
    if end != chain:
        errors.append(f"chain {chain}: ends at scan_out[{end}]")
    rows.append((chain, f"scan_in[{chain}]", f"scan_out[{end}]", own, ",".join(through) or "-",
                 ",".join(sorted(clocks)), "inverted" if parity else "same"))

missed = sorted(all_flops - on_chains)
if missed:
    errors.append(f"{len(missed)} scan flops are on no chain, such as {missed[0]}")

# ------------------------------------------------------------
# Table
# ------------------------------------------------------------

with open(arguments.out, "w") as table:
    table.write(f"# {block.getName()} from {arguments.odb}\n")
    table.write(f"# {'chain':<6} {'in':<13} {'out':<14} {'length':>6}  {'through':<16} {'clock':<10} polarity\n")
    for row in rows:
        table.write(f"{row[0]:<8} {row[1]:<13} {row[2]:<14} {row[3]:>6}  {row[4]:<16} {row[5]:<10} {row[6]}\n")
    table.write(f"# {len(rows)} chains, {sum(row[3] for row in rows)} scan flops, "
                f"{len(on_chains)} of {len(all_flops)} own scan flops on a chain\n")

print(open(arguments.out).read(), end="")
for error in errors:
    print(f"FAIL {error}")
if not rows:
    print("FAIL no scan_in port")
sys.exit(1 if errors or not rows else 0)

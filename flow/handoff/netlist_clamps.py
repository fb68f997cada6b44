# ============================================================
# netlist_clamps.py
# Clamps, enables and UPF isolation of clu_top
# ============================================================

import re

CLAMP_NAME = re.compile(r"^g_part\[(\d+)\][./]u_part_clamp[./]g_bit\[(\d+)\][./]u_and[./]u_cell$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)\s*\)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "Z"}
RULE = "# ------------------------------------------------------------"


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances of a flat Verilog netlist: {name: (cell, {pin: net})}."""
    text = path.read_text()
    body = text[text.index(");") + 2:] if "module" in text else text
    instances = {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in {"input", "output", "inout", "wire", "assign", "module"}:
            continue
        instances[plain(name)] = (cell, {pin: plain(net) for pin, net in PIN.findall(pins)})
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers.setdefault(net, []).append((name, cell))
    return {"instances": instances, "drivers": drivers}


def find_clamps(module):
    """Clamp instances of the netlist by partition."""
    clamps = {}
    for name, (cell, _) in module["instances"].items():
        match = CLAMP_NAME.match(name)
        if match and cell.startswith("sg13g2_and2_"):
            clamps.setdefault(int(match.group(1)), []).append(name)
    return clamps


def bit_order(name):
    match = CLAMP_NAME.match(name)
    return (int(match.group(1)), int(match.group(2))) if match else (-1, -1)


def enable_root(module, clamp):
    """Net at the clamp's enable pin, traced back through buffers."""
    net = module["instances"][clamp][1].get("B")
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        drivers = module["drivers"].get(net, [])
        if len(drivers) != 1 or not drivers[0][1].startswith("sg13g2_buf_"):
            return net
        net = module["instances"][drivers[0][0]][1].get("A")
    return net


def split_isolation(text):
    """Head, isolation section and tail of a UPF with ruled sections."""
    start = text.index(f"{RULE}\n# Isolation\n")
    end = text.index(f"{RULE}\n# Power states\n")
    return text[:start], text[start:end], text[end:]


def read_isolation(text):
    """Strategies of a written UPF: {name: (signal, [instances])}."""
    strategies = {}
    joined = text.replace("\\\n", " ")
    for command in re.findall(r"^set_isolation\s.*?(?=^\S|\Z)", joined, re.S | re.M):
        name = command.split()[1]
        signal = re.search(r"-isolation_signal\s+(\{[^}]*\}|\S+)", command)
        listed = re.search(r"-instance\s+\{(.*)\}", command, re.S)
        instances = re.findall(r"\{\{([^}]*)\}\s+X\}", listed.group(1)) if listed else []
        strategies[name] = (signal.group(1).strip("{}") if signal else None, instances)
    return strategies


def check_upf(upf, source, module):
    """Verdicts on a delivered UPF: (passed, text) for each rule.

    Outside its isolation section the UPF equals its source, and its
    strategies isolate exactly the netlist's clamps, each on the net that
    drives its enable through buffers.
    """
    verdicts = []
    try:
        head, _, tail = split_isolation(upf)
        source_head, _, source_tail = split_isolation(source)
        verdicts.append((head == source_head and tail == source_tail,
                         "equal to its source outside the isolation section"))
    except ValueError:
        verdicts.append((False, "has no ruled isolation and power state sections"))

    clamps = {clamp for members in find_clamps(module).values() for clamp in members}
    strategies = read_isolation(upf)
    listed = [instance for _, instances in strategies.values() for instance in instances]
    missing = sorted(clamps - set(listed), key=bit_order)
    extra = sorted(set(listed) - clamps)
    verdicts.append((bool(clamps) and not missing and not extra and len(listed) == len(set(listed)),
                     f"isolates {len(listed)} instances, the netlist holds {len(clamps)} clamps"
                     + (f", missing {missing[:3]}" if missing else "")
                     + (f", not clamps {extra[:3]}" if extra else "")))

    wrong = [(instance, signal) for signal, instances in strategies.values() for instance in instances
             if instance in clamps and enable_root(module, instance) != signal]
    verdicts.append((bool(strategies) and not wrong,
                     "names each clamp's enable net as its isolation signal"
                     + (f", {len(wrong)} differ, such as {wrong[0][0]} on {wrong[0][1]}" if wrong else "")))
    return verdicts

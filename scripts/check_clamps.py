#!/usr/bin/env python3
# ============================================================
# check_clamps.py
# Partition outputs reach the top only through clamps
# ============================================================
"""Prove on a gate-level netlist of clu_top that every output of u_part0 to
u_part3 is isolated by its AND clamp.

The partition's outputs are read from its RTL port list and checked against
the partition port table. Each output bit, scan_out included, must drive
nothing but clamp inputs, and each clamp must be an sg13g2_and2_1 of the
clamp_and wrapper inside that partition's part_clamp. The net from the pin to
the clamp may hold no buffer or other gate. A buffer there would sit on the
always-on supply and would still be blocked by the clamp, but the stricter
reading is the one checked, so a flow that buffers these nets fails here. The
other input of every clamp must compute test_mode OR the clamp register of
power_ctrl. The check traces that input's cone back to the port and the
register and evaluates it from the cells' Liberty functions.

An output bit that drives nothing fails, unless its port is named with
--allow-unloaded. Any parse problem fails.
"""

import argparse
import itertools
import json
import os
import re
import subprocess
import sys
import tempfile

PARTITIONS = [f"u_part{index}" for index in range(4)]
CLAMP_CELL = "sg13g2_and2_1"
CLAMP_NAME = re.compile(r"^g_part\[(\d+)\]\.u_part_clamp[./]g_bit\[(\d+)\]\.u_and[./]u_cell$")
ENABLE_PORT = "test_mode"
ENABLE_REGISTER = re.compile(r"clamp_release")
CONE_LIMIT = 400

# Outputs of the partition port table, in its order
PART_OUTPUTS = [
    ("scan_out", 4),
    ("ev_done", 1),
    ("mode_valid", 1),
    ("mode_lane", 3),
    ("mode_live", 1),
    ("mode_x", 12),
    ("mode_y", 12),
    ("mode_weight", 26),
    ("credit_valid", 1),
    ("credit_index", 5),
    ("credit_energy", 20),
    ("credit_count", 8),
    ("credit_last", 1),
]

failures = []


def report(passed, text):
    print(f"{'PASS' if passed else 'FAIL'} {text}")
    if not passed:
        failures.append(text)


class NetlistError(Exception):
    pass


# ============================================================
# Partition ports
# ============================================================

def read_ports(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    header = re.search(r"module\s+clu_part\b.*?\)\s*\((.*?)\);", text, re.S)
    if not header:
        raise NetlistError(f"no ANSI port list of clu_part in {path}")
    ports = []
    for match in re.finditer(r"\b(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header.group(1)):
        direction, high, low, name = match.groups()
        width = int(high) - int(low) + 1 if high else 1
        ports.append((name, direction, width))
    return ports


# ============================================================
# Liberty functions
# ============================================================

def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error}")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            body = group_body(text, match.end())
            pins = {}
            functions = {}
            clock_pin = None
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end())
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = direction.group(1) if direction else None
                if function:
                    functions[pin.group(1)] = function.group(1)
                if re.search(r"\bclock_gate_clock_pin\s*:\s*\"?true", pin_body):
                    clock_pin = pin.group(1)
            if re.search(r"\bff(_bank)?\s*\(", body):
                kind = "flop"
            elif re.search(r"\blatch(_bank)?\s*\(", body):
                kind = "latch"
            elif "clock_gating_integrated_cell" in body:
                kind = "clock_gate"
            elif "statetable" in body or "state_function" in body or "three_state" in body:
                kind = "other"
            else:
                kind = "logic"
            cells[match.group(1)] = {"pins": pins, "functions": functions, "kind": kind,
                                     "sequential": kind != "logic", "clock_pin": clock_pin}
    return cells


def group_body(text, start):
    depth = 1
    position = start
    while depth:
        next_open = text.find("{", position)
        next_close = text.find("}", position)
        if next_close < 0:
            raise NetlistError("unbalanced braces in Liberty")
        if 0 <= next_open < next_close:
            depth += 1
            position = next_open + 1
        else:
            depth -= 1
            position = next_close + 1
    return text[start:position - 1]


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def or_expr():
        node = and_expr()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, and_expr())
        return node

    def and_expr():
        node = xor_expr()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, xor_expr())
        return node

    def xor_expr():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            node = or_expr()
            if take() != ")":
                raise ValueError(text)
            return node
        if token in ("0", "1"):
            return ("const", token == "1")
        if token and re.match(r"[A-Za-z_]", token):
            return ("pin", token)
        raise ValueError(text)

    tree = or_expr()
    if position != len(tokens):
        raise ValueError(text)
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "pin":
        return values[tree[1]]
    if kind == "not":
        return not evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left and right
    if kind == "or":
        return left or right
    return left != right


# ============================================================
# Netlist
# ============================================================

def read_netlist(netlists, liberty, top, work, ports=None):
    script = "".join(f"read_liberty -lib {path}; " for path in liberty)
    if ports:
        stub = os.path.join(work, "clu_part_stub.v")
        with open(stub, "w") as out:
            out.write("(* blackbox *)\nmodule clu_part (" + ", ".join(name for name, _, _ in ports) + ");\n")
            for name, direction, width in ports:
                bus = f"[{width - 1}:0] " if width > 1 else ""
                out.write(f"  {direction} {bus}{name};\n")
            out.write("endmodule\n")
        script += f"read_verilog -lib {stub}; "
    result = os.path.join(work, "netlist.json")
    script += "".join(f"read_verilog {netlist}; " for netlist in netlists)
    script += f"hierarchy -check -top {top}; setattr -mod -unset keep_hierarchy; flatten; write_json {result}"
    run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if run.returncode != 0:
        raise NetlistError(f"yosys cannot read {' '.join(netlists)}: {(run.stderr or run.stdout).strip().splitlines()[-1:]}")
    with open(result) as handle:
        return json.load(handle)["modules"][top]


class Graph:
    def __init__(self, module):
        self.cells = module["cells"]
        self.drivers = {}
        self.sinks = {}
        self.names = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = f"{name}[{index}]" if len(port["bits"]) > 1 else name
                if port["direction"] == "input":
                    self.add_driver(bit, ("port", name, index))
                else:
                    self.sinks.setdefault(bit, []).append(("port", label, None))
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if pin not in directions:
                    raise NetlistError(f"no direction for pin {pin} of {name} ({cell['type']})")
                for index, bit in enumerate(bits):
                    if directions[pin] == "output":
                        self.add_driver(bit, (name, pin, index))
                    else:
                        self.sinks.setdefault(bit, []).append((name, pin, index))
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if not net.get("hide_name"):
                    self.names.setdefault(bit, []).append(name)

    def add_driver(self, bit, driver):
        if isinstance(bit, str):
            return
        self.drivers.setdefault(bit, []).append(driver)

    def name(self, bit):
        names = self.names.get(bit)
        return min(names, key=len) if names else f"bit {bit}"


# ============================================================
# Clamp enable
# ============================================================

def is_diode(cells, cell_type):
    cell = cells.get(cell_type)
    if cell is None or cell["kind"] != "logic" or not cell["pins"]:
        return False
    return all(direction == "input" for direction in cell["pins"].values())


def enable_cone(graph, cells, bit):
    leaves = set()
    gates = set()
    pending = [bit]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if isinstance(current, str):
            leaves.add(("const", current))
            continue
        drivers = graph.drivers.get(current, [])
        if len(drivers) != 1:
            return None, f"{graph.name(current)} has {len(drivers)} drivers"
        cell_name, pin, _ = drivers[0]
        if cell_name == "port":
            leaves.add(("port", pin))
            continue
        cell = graph.cells[cell_name]
        model = cells.get(cell["type"])
        if model is None:
            return None, f"{cell_name} is {cell['type']}, not a Liberty cell"
        if model["sequential"]:
            leaves.add(("register", cell_name, current))
            continue
        if pin not in model["functions"]:
            return None, f"{cell_name} ({cell['type']}) pin {pin} has no function"
        gates.add(current)
        if len(gates) > CONE_LIMIT:
            return None, f"cone of {graph.name(bit)} exceeds {CONE_LIMIT} gates"
        for input_pin, bits in cell["connections"].items():
            if cell["port_directions"][input_pin] == "input":
                pending.extend(bits)
    return leaves, None


def net_value(graph, cells, bit, values, memo):
    if isinstance(bit, str):
        return bit == "1"
    if bit in values:
        return values[bit]
    if bit in memo:
        return memo[bit]
    cell_name, pin, _ = graph.drivers[bit][0]
    cell = graph.cells[cell_name]
    model = cells[cell["type"]]
    inputs = {}
    for input_pin, bits in cell["connections"].items():
        if cell["port_directions"][input_pin] == "input":
            inputs[input_pin] = net_value(graph, cells, bits[0], values, memo)
    memo[bit] = evaluate(parse_function(model["functions"][pin]), inputs)
    return memo[bit]


def check_enable(graph, cells, module_ports, bit, verdicts):
    if bit in verdicts:
        return verdicts[bit]
    leaves, problem = enable_cone(graph, cells, bit)
    if problem:
        verdicts[bit] = problem
        return problem
    ports = [leaf for leaf in leaves if leaf[0] == "port"]
    registers = [leaf for leaf in leaves if leaf[0] == "register"]
    others = [leaf for leaf in leaves if leaf[0] not in ("port", "register")]
    test_bits = module_ports[ENABLE_PORT]["bits"] if ENABLE_PORT in module_ports else []
    register_names = [leaf[1] + " " + " ".join(graph.names.get(leaf[2], [])) for leaf in registers]
    if others or len(ports) != 1 or ports[0][1] != ENABLE_PORT or len(registers) != 1 \
            or not ENABLE_REGISTER.search(register_names[0]):
        verdicts[bit] = f"enable {graph.name(bit)} depends on {sorted(str(leaf[:2]) for leaf in leaves)}"
        return verdicts[bit]
    register_bit = registers[0][2]
    for test, clamp in itertools.product((False, True), repeat=2):
        value = net_value(graph, cells, bit, {test_bits[0]: test, register_bit: clamp}, {})
        if value != (test or clamp):
            verdicts[bit] = f"enable {graph.name(bit)} is {int(value)} for test_mode {int(test)}, register {int(clamp)}"
            return verdicts[bit]
    verdicts[bit] = None
    return None


# ============================================================
# Main
# ============================================================

def main():
    try:
        return check()
    except NetlistError as error:
        print(f"FAIL {error}")
        print("CLAMPS FAIL")
        return 1


def check():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", help="gate-level Verilog of clu_top, flat or hierarchical")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells in the netlist")
    parser.add_argument("--part-rtl", default="rtl/part/clu_part.sv", help="RTL with the partition's port list")
    parser.add_argument("--top", default="clu_top")
    parser.add_argument("--allow-unloaded", nargs="*", default=[], metavar="PORT",
                        help="partition output ports whose bits may drive nothing")
    parser.add_argument("--work", help="folder for the intermediate files")
    args = parser.parse_args()

    for path in [args.netlist, args.part_rtl] + args.liberty:
        if not os.path.isfile(path):
            raise NetlistError(f"missing {path}")

    ports = read_ports(args.part_rtl)
    outputs = [(name, width) for name, direction, width in ports if direction == "output"]
    report(outputs == PART_OUTPUTS,
           f"partition outputs in {args.part_rtl}: {sum(width for _, width in outputs)} bits in {len(outputs)} ports")
    unknown_allowed = set(args.allow_unloaded) - {name for name, _ in outputs}
    if unknown_allowed:
        raise NetlistError(f"--allow-unloaded names no partition output: {sorted(unknown_allowed)}")

    cells = read_liberty(args.liberty)
    work = args.work or tempfile.mkdtemp(prefix="check_clamps_", dir="/tmp")
    os.makedirs(work, exist_ok=True)
    module = read_netlist([args.netlist], args.liberty, args.top, work, ports)
    graph = Graph(module)
    print(f"INFO {args.netlist}: {len(graph.cells)} cells")

    instances = {name.replace("\\", ""): cell for name, cell in graph.cells.items() if cell["type"] == "clu_part"}
    report(sorted(instances) == PARTITIONS, f"partition instances {', '.join(sorted(instances)) or 'none'}")
    if sorted(instances) != PARTITIONS:
        raise NetlistError("partition instances are not u_part0 to u_part3")

    verdicts = {}
    used_clamps = {}
    for index, instance in enumerate(PARTITIONS):
        cell = instances[instance]
        clamped = 0
        unloaded = 0
        enables = set()
        problems = []
        diodes = 0
        for name, width in outputs:
            bits = cell["connections"].get(name)
            if bits is None or len(bits) != width:
                problems.append(f"{name} is not connected with {width} bits")
                continue
            for position, bit in enumerate(bits):
                label = f"{instance}.{name}[{position}]" if width > 1 else f"{instance}.{name}"
                if isinstance(bit, str):
                    problems.append(f"{label} is tied to {bit}")
                    continue
                drivers = graph.drivers.get(bit, [])
                if len(drivers) != 1:
                    problems.append(f"{label} net {graph.name(bit)} has {len(drivers)} drivers")
                    continue
                sinks = graph.sinks.get(bit, [])
                if not sinks:
                    if name in args.allow_unloaded:
                        unloaded += 1
                    else:
                        problems.append(f"{label} drives nothing")
                    continue
                good = True
                reached = 0
                for sink_name, pin, _ in sinks:
                    sink = graph.cells.get(sink_name)
                    plain = sink_name.replace("\\", "")
                    # An antenna diode has no output pin and passes no signal
                    if sink is not None and is_diode(cells, sink["type"]):
                        diodes += 1
                        continue
                    match = CLAMP_NAME.match(plain)
                    if sink is None or sink["type"] != CLAMP_CELL or not match or int(match.group(1)) != index:
                        kind = sink["type"] if sink else "top port"
                        problems.append(f"{label} reaches {plain}.{pin or ''} ({kind})")
                        good = False
                        continue
                    other = "B" if pin == "A" else "A"
                    other_bit = sink["connections"][other][0]
                    if sink_name in used_clamps:
                        problems.append(f"{plain} also clamps {used_clamps[sink_name]}")
                        good = False
                        continue
                    used_clamps[sink_name] = label
                    verdict = check_enable(graph, cells, module["ports"], other_bit, verdicts)
                    if verdict:
                        problems.append(f"{label} clamp {plain}: {verdict}")
                        good = False
                        continue
                    enables.add(other_bit)
                    reached += 1
                if good and not reached:
                    problems.append(f"{label} reaches no clamp")
                elif good:
                    clamped += 1
        total = sum(width for _, width in outputs)
        for problem in problems[:20]:
            print(f"FAIL {problem}")
        if len(problems) > 20:
            print(f"FAIL ... {len(problems) - 20} more on {instance}")
        detail = f"{clamped} of {total} output bits clamped"
        if unloaded:
            detail += f", {unloaded} unloaded ({', '.join(args.allow_unloaded)})"
        detail += f", enable on {len(enables)} net(s), {diodes} antenna diode(s) beside them"
        report(not problems and clamped + unloaded == total, f"{instance}: {detail}")

    print("CLAMPS PASS" if not failures else "CLAMPS FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

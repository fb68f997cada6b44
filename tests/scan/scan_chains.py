#!/usr/bin/env python3
# ============================================================
# scan_chains.py
# Scan chains traced from a gate-level netlist
# ============================================================
"""Trace every scan chain of a gate-level netlist from scan_in[k] to
scan_out[k], and write the chain table for scan_tb.sv.

The trace holds the listed ports high (test_mode, scan_en and the resets),
propagates constants through the cells' Liberty functions, and follows each
chain from a port or a flop output through every cell that then passes the
value, such as buffers, inverters, clamps and bypass muxes, to the next scan
data pin (SCD) or to a scan_out port. Latches on the way count as lockups and
take no shift. A chain must reach exactly one next element at each step and
end on its own scan_out bit, its flops must share one clock port, and every
scan flop must be on a chain. Give the partition's netlist after the top's to
trace the top's chains through the partitions.
"""

import argparse
import re
import itertools
import os
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

from check_clamps import Graph, NetlistError, evaluate, parse_function, read_liberty, read_netlist  # noqa: E402

failures = []


def report(passed, text):
    print(f"{'PASS' if passed else 'FAIL'} {text}")
    if not passed:
        failures.append(text)


# ============================================================
# Constants under test mode
# ============================================================

class Netlist:
    def __init__(self, module, cells, high):
        self.graph = Graph(module)
        self.module = module
        self.cells = cells
        self.trees = {}
        self.value = {}
        self.propagate(high)

    def model(self, name):
        return self.cells.get(self.graph.cells[name]["type"])

    def function(self, name, pin):
        model = self.model(name)
        if model is None or model["kind"] != "logic" or pin not in model["functions"]:
            return None
        text = model["functions"][pin]
        if text not in self.trees:
            self.trees[text] = parse_function(text)
        return self.trees[text]

    def inputs(self, name):
        cell = self.graph.cells[name]
        return {pin: bits[0] for pin, bits in cell["connections"].items()
                if cell["port_directions"][pin] == "input"}

    def outputs(self, name):
        cell = self.graph.cells[name]
        return {pin: bits[0] for pin, bits in cell["connections"].items()
                if cell["port_directions"][pin] == "output"}

    def known(self, bit):
        if isinstance(bit, str):
            return {"0": False, "1": True}.get(bit)
        return self.value.get(bit)

    def solve(self, tree, values):
        free = [pin for pin, value in values.items() if value is None]
        results = set()
        for choice in itertools.product((False, True), repeat=len(free)):
            trial = dict(values)
            trial.update(zip(free, choice))
            results.add(evaluate(tree, trial))
            if len(results) > 1:
                return None
        return results.pop()

    def propagate(self, high):
        for name, port in self.module["ports"].items():
            if port["direction"] == "input" and name in high:
                for bit in port["bits"]:
                    self.value[bit] = True
        waiting = {}
        ready = []
        for name in self.graph.cells:
            if not self.function(name, next(iter(self.outputs(name)), None)):
                continue
            pending = [bit for bit in self.inputs(name).values() if not isinstance(bit, str)
                       and self.driven_by_logic(bit)]
            waiting[name] = len(pending)
            if not pending:
                ready.append(name)
        loads = {}
        for name in waiting:
            for bit in self.inputs(name).values():
                if not isinstance(bit, str) and self.driven_by_logic(bit):
                    loads.setdefault(bit, []).append(name)
        while ready:
            name = ready.pop()
            values = {pin: self.known(bit) for pin, bit in self.inputs(name).items()}
            for pin, bit in self.outputs(name).items():
                tree = self.function(name, pin)
                if tree is not None:
                    self.value[bit] = self.solve(tree, values)
                for load in loads.get(bit, []):
                    waiting[load] -= 1
                    if waiting[load] == 0:
                        ready.append(load)

    def driven_by_logic(self, bit):
        drivers = self.graph.drivers.get(bit, [])
        return len(drivers) == 1 and drivers[0][0] != "port" and \
            self.function(drivers[0][0], drivers[0][1]) is not None

    def passes(self, name, pin):
        """Outputs of cell name that follow input pin, with their inversion."""
        values = {other: self.known(bit) for other, bit in self.inputs(name).items()}
        if any(value is None for other, value in values.items() if other != pin):
            return []
        found = []
        for output, bit in self.outputs(name).items():
            tree = self.function(name, output)
            if tree is None:
                continue
            low = evaluate(tree, dict(values, **{pin: False}))
            high = evaluate(tree, dict(values, **{pin: True}))
            if low != high:
                found.append((bit, low))
        return found


# ============================================================
# Chains
# ============================================================

def scan_flop(netlist, name):
    model = netlist.model(name)
    return model is not None and model["kind"] == "flop" and "SCD" in model["pins"] and "SCE" in model["pins"]


def next_elements(netlist, start, invert, scan_out):
    """Scan data pins and scan_out bits reached from start."""
    reached = []
    lockups = []
    pending = [(start, invert)]
    seen = set()
    while pending:
        bit, parity = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for name, pin, _ in netlist.graph.sinks.get(bit, []):
            if name == "port":
                for index, port_bit in enumerate(scan_out):
                    if port_bit == bit and pin.startswith("scan_out"):
                        reached.append(("port", index, parity))
                continue
            model = netlist.model(name)
            if model is None:
                continue
            if model["kind"] == "flop":
                if pin == "SCD" and scan_flop(netlist, name):
                    reached.append((name, None, parity))
                continue
            if model["kind"] == "latch":
                if pin == "D":
                    lockups.append(name)
                    for output, out_bit in netlist.outputs(name).items():
                        pending.append((out_bit, parity ^ (output.endswith("_N"))))
                continue
            for out_bit, inverts in netlist.passes(name, pin):
                pending.append((out_bit, parity ^ inverts))
    return reached, lockups


def clock_root(netlist, bit, limit=200):
    for _ in range(limit):
        drivers = netlist.graph.drivers.get(bit, [])
        if len(drivers) != 1:
            return None
        name, pin, index = drivers[0]
        if name == "port":
            return pin
        model = netlist.model(name)
        if model is None:
            return None
        if model["kind"] == "clock_gate":
            bit = netlist.inputs(name)[model["clock_pin"]]
            continue
        following = [other for other, other_bit in netlist.inputs(name).items()
                     if netlist.known(other_bit) is None and netlist.passes(name, other)]
        if len(following) != 1:
            return None
        bit = netlist.inputs(name)[following[0]]
    return None


def trace(netlist, chains, unscanned):
    ports = netlist.module["ports"]
    scan_in = ports["scan_in"]["bits"]
    scan_out = ports["scan_out"]["bits"]
    report(len(scan_in) == chains and len(scan_out) == chains,
           f"scan_in and scan_out have {len(scan_in)} and {len(scan_out)} bits for {chains} chains")
    all_flops = {name for name in netlist.graph.cells if scan_flop(netlist, name)}
    other_flops = [name for name in netlist.graph.cells
                   if netlist.model(name) and netlist.model(name)["kind"] == "flop" and name not in all_flops]
    kept = [name for name in other_flops if any(re.search(pattern, name.replace("\\", "")) for pattern in unscanned)]
    print(f"INFO {len(all_flops)} scan flops, {len(other_flops)} flops without scan, "
          f"{len(kept)} of them synchronizer stages that the flow keeps out of the chains")
    stray = [name for name in other_flops if name not in kept]
    for name in stray[:10]:
        print(f"FAIL {name.replace(chr(92), '')} is not a scan flop")
    report(not stray, f"every flop but the synchronizer stages is a scan flop ({len(stray)} are not)")
    table = []
    chained = set()
    for chain in range(min(chains, len(scan_in), len(scan_out))):
        flops = []
        lockups = []
        bit, parity = scan_in[chain], False
        problem = None
        end = None
        while True:
            reached, latches = next_elements(netlist, bit, parity, scan_out)
            lockups += latches
            if len(reached) != 1:
                names = ", ".join(f"scan_out[{index}]" if name == "port" else name
                                  for name, index, _ in reached[:4]) or "nothing"
                where = flops[-1] if flops else f"scan_in[{chain}]"
                problem = f"after {where} the chain reaches {names}"
                break
            name, index, parity = reached[0]
            if name == "port":
                end = index
                break
            if name in chained or name in flops:
                problem = f"{name} is reached twice"
                break
            flops.append(name)
            outputs = netlist.outputs(name)
            if "Q" in outputs:
                bit = outputs["Q"]
            elif "Q_N" in outputs:
                bit, parity = outputs["Q_N"], not parity
            else:
                problem = f"{name} has no connected output"
                break
            if "Q" in outputs and "Q_N" in outputs:
                other, _ = next_elements(netlist, outputs["Q_N"], not parity, scan_out)
                if other:
                    problem = f"{name} feeds the chain from both Q and Q_N"
                    break
        chained.update(flops)
        for name in flops:
            pins = netlist.inputs(name)
            held = [pin for pin in ("SCE", "RESET_B", "SET_B") if pin in pins and netlist.known(pins[pin]) is not True]
            if held and problem is None:
                problem = f"{name} has {', '.join(held)} not held at 1"
        if problem is None and end != chain:
            problem = f"ends on scan_out[{end}]"
        clocks = {clock_root(netlist, netlist.inputs(name).get("CLK")) for name in flops}
        if problem is None and (len(clocks) != 1 or None in clocks):
            problem = f"flops on clocks {sorted(str(clock) for clock in clocks)}"
        if problem is None and not flops:
            problem = "holds no flop"
        clock = next(iter(clocks)) if len(clocks) == 1 else None
        text = f"chain {chain}: {len(flops)} flops on {clock}, {'inverting' if parity else 'non-inverting'}"
        if lockups:
            text += f", {len(lockups)} lockup latches"
        report(problem is None, text if problem is None else f"chain {chain}: {problem}")
        table.append((len(flops) if problem is None else -1, int(bool(parity))))
    unchained = all_flops - chained
    report(not unchained, f"{len(all_flops) - len(unchained)} of {len(all_flops)} scan flops on a chain"
           + (f", first unchained {sorted(unchained)[0]}" if unchained else ""))
    return table


# ============================================================
# Bench include
# ============================================================

def write_setup(path, top_name, netlist, table, clocks, high):
    top = netlist.module
    connections = []
    for name, port in top["ports"].items():
        width = len(port["bits"])
        if name in ("scan_in", "scan_out"):
            value = name
        elif port["direction"] != "input":
            value = ""
        elif name in clocks:
            value = "shift_clock"
        elif name in high:
            value = f"{width}'b" + "1" * width
        else:
            value = f"{width}'d0"
        connections.append(f"      .{name:<14}({value})")
    with open(path, "w") as out:
        out.write("// ============================================================\n")
        out.write(f"// {os.path.basename(path)}\n")
        out.write("// Chain table and DUT, generated by scan_chains.py\n")
        out.write("// ============================================================\n\n")
        out.write(f"localparam int CHAINS = {len(table)};\n\n")
        for function, column, default in (("chain_length", 0, "-1"), ("chain_invert", 1, "0")):
            out.write(f"function automatic int {function}(int chain);\n  case (chain)\n")
            for chain, row in enumerate(table):
                out.write(f"    {chain:<3}: return {row[column]};\n")
            out.write(f"    default: return {default};\n  endcase\nendfunction\n\n")
        out.write("`define SCAN_DUT \\\n")
        out.write(f"  {top_name} dut ( \\\n" + ", \\\n".join(connections) + " \\\n  );\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlists", nargs="+", help="gate-level Verilog, the top's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="chains that the specification gives")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", required=True, help="ports that take the shift clock")
    parser.add_argument("--high", nargs="+", required=True, help="ports held at 1 during the shift")
    parser.add_argument("--setup", required=True, help="include file written for scan_tb.sv")
    parser.add_argument("--work", help="folder for the intermediate files")
    parser.add_argument("--unscanned", nargs="*", default=[], metavar="REGEX",
                        help="flat names of synchronizer stages that the flow leaves out of the chains")
    args = parser.parse_args()

    try:
        for path in args.netlists + args.liberty:
            if not os.path.isfile(path):
                raise NetlistError(f"missing {path}")
        work = args.work or tempfile.mkdtemp(prefix="scan_chains_", dir="/tmp")
        os.makedirs(work, exist_ok=True)
        cells = read_liberty(args.liberty)
        module = read_netlist(args.netlists, args.liberty, args.top, work)
        missing = [name for name in args.clock + args.high if name not in module["ports"]]
        if missing or "scan_in" not in module["ports"] or "scan_out" not in module["ports"]:
            raise NetlistError(f"{args.top} lacks ports {missing or ['scan_in', 'scan_out']}")
        netlist = Netlist(module, cells, set(args.high))
        print(f"INFO {args.top}: {len(netlist.graph.cells)} cells after flattening")
        table = trace(netlist, args.chains, args.unscanned)
        write_setup(args.setup, args.top, netlist, table, set(args.clock), set(args.high))
    except NetlistError as error:
        print(f"FAIL {error}")
        failures.append(str(error))
    print("CHAINS PASS" if not failures else "CHAINS FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

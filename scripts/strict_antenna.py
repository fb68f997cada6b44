#!/usr/bin/env python3
# ============================================================
# strict_antenna.py
# Antenna ratios of a routed database as the kit's stricter deck counts them
# ============================================================
"""Estimate each gate's cumulative antenna ratio on a routed database the way
the stricter copy of the kit's antenna deck (make antenna-strict) counts it,
and list the gates at or over a threshold.

Run inside OpenROAD's Python:

    openroad -python -exit scripts/strict_antenna.py --db ROUTED.odb \\
        --threshold 180 --out gates.txt [--block clu_part=SUMMARY.json]
    openroad -python -exit scripts/strict_antenna.py --db BLOCK.odb --summary --out SUMMARY.json

The kit's deck joins the layers one at a time, from Metal1 up. At each
metal layer it takes every gate's net as joined by that layer and those
below it, and adds that layer's metal area over the gate area of the net
so joined. The stricter copy adds nothing on a layer at which the net so
joined holds a diffusion (a driver's output or a diode), so a diode or a
driver that joins only by a higher metal does not count on a lower one.
OpenROAD's antenna check credits a driver's diffusion on every layer, which
is why a repair to it leaves such gates (runs T20 and T24).

This script follows the same rule on the router's wires: it decodes each
net's wire into segments and vias, and for each metal layer joins the
pieces by the segments and vias at or below it. The router writes each
segment as a path of its own and records no pins in its wires, so pieces
join where they lie, and a pin joins every wire point on its shapes on the
shape's own layer (else the first one layer up); a pin reached at two
points joins them through its own shape. Areas are the segments' drawn
area (width by length, with the default half-width extension at each end).
Via areas, the router's patches and the cells' own Metal1 are left out, so
the figure is a little under the deck's (a threshold under 200 leaves that
room). A hardened block's output gets no diffusion credit unless its
summary (below) shows its driver joined at the layer.

A hardened block's wire inside it counts too: run the script with
--summary on the block's own database, which writes for each port the
metal of each layer joined to it inside the block, the gate area joined
and whether a diffusion is joined, and give that file to the top's run as
--block MASTER=FILE. Without one, a block's input counts its abstract's
gate area alone.

Output: one line per gate pin at or over the threshold,
"INSTANCE PIN NET RATIO LAYERS", LAYERS naming the layers that added area;
the summary line gives the count and the worst. Exit status 1 when any gate
is listed and --fail is given, 2 on an error.
"""

import argparse
import json
import sys

import odb

DIODE = "sg13g2_antennanp"


class Union:
    def __init__(self, count):
        self.parent = list(range(count))

    def find(self, item):
        parent = self.parent
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[b] = a


def pin_gate_area(mterm, cache):
    key = (mterm.getMaster().getName(), mterm.getName(), "gate")
    if key not in cache:
        model = mterm.getDefaultAntennaModel()
        cache[key] = sum(area for area, _ in model.getGateArea()) if model else 0.0
    return cache[key]


def pin_diff_area(mterm, cache):
    key = (mterm.getMaster().getName(), mterm.getName(), "diff")
    if key not in cache:
        cache[key] = sum(area for area, _ in mterm.getDiffArea())
    return cache[key]


def pin_boxes(iterm, levels, cache):
    """The pin's extent in the design on each of its layers:
    (level, xmin, ymin, xmax, ymax). The bounding box of the pin's shapes
    on a layer stands for them; only this net's wire points are tried."""
    mterm = iterm.getMTerm()
    key = (mterm.getMaster().getName(), mterm.getName(), "levels")
    if key not in cache:
        found = set()
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in levels:
                    found.add(levels[layer.getName()])
        cache[key] = sorted(found)
    box = iterm.getBBox()
    return [(level, box.xMin(), box.yMin(), box.xMax(), box.yMax()) for level in cache[key]]


def attach_pins(net, keys, levels, cache):
    """Each instance pin joined to the wire nodes on its shapes: every node
    on the shape's own layer (a segment's end or a via's foot), else the
    first one layer up. A pin that the router reaches at two points joins
    them through its own shape, as the deck sees it."""
    pins = []
    for iterm in net.getITerms():
        own = []
        above = []
        for level, x1, y1, x2, y2 in pin_boxes(iterm, levels, cache):
            for key in keys:
                if x1 <= key[1] <= x2 and y1 <= key[2] <= y2:
                    if key[0] == level:
                        own.append(key)
                    elif key[0] == level + 1:
                        above.append(key)
        found = sorted(own) if own else sorted(above)[:1]
        if found:
            pins.append((found, iterm))
    return pins


def decode(net, levels, dbu):
    """The net's wire as segments (level, x1, y1, x2, y2, area um2) and vias
    (x, y, bottom level, top level). The router writes each segment as a
    path of its own, so the pieces join by where they lie, not by the
    wire's junctions."""
    wire = net.getWire()
    if wire is None:
        return None
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    segments = []
    vias = []
    level = None
    width = 0.0
    last = None
    while True:
        code = decoder.next()
        if code == odb.dbWireDecoder.END_DECODE:
            break
        if code in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                    odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            level = levels.get(layer.getName())
            width = layer.getWidth() / dbu
            last = None
        elif code in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            if last is not None and (x, y) != last and level is not None:
                length = (abs(x - last[0]) + abs(y - last[1])) / dbu
                segments.append((level, min(x, last[0]), min(y, last[1]), max(x, last[0]),
                                 max(y, last[1]), (length + width) * width))
            last = (x, y)
        elif code in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if code == odb.dbWireDecoder.VIA else decoder.getTechVia()
            bottom = levels.get(via.getBottomLayer().getName())
            top = levels.get(via.getTopLayer().getName())
            if last is None or bottom is None or top is None:
                continue
            vias.append((last[0], last[1], bottom, top))
            # The path goes on from the via on its other layer
            if level == bottom:
                level, layer = top, via.getTopLayer()
            else:
                level, layer = bottom, via.getBottomLayer()
            width = layer.getWidth() / dbu
    return segments, vias


def build(segments, vias, pin_points):
    """Nodes keyed (level, x, y) and edges (a, b, edge level, area, level)."""
    nodes = {}

    def node(key):
        if key not in nodes:
            nodes[key] = len(nodes)
        return nodes[key]

    for level, x1, y1, x2, y2, _ in segments:
        node((level, x1, y1))
        node((level, x2, y2))
    for x, y, bottom, top in vias:
        node((bottom, x, y))
        node((top, x, y))
    for key in pin_points:
        node(key)
    by_level = {}
    for key in nodes:
        by_level.setdefault(key[0], []).append(key)
    edges = []
    for level, x1, y1, x2, y2, area in segments:
        first = nodes[(level, x1, y1)]
        edges.append((first, first, level, area, level))
        for key in by_level.get(level, ()):
            if x1 <= key[1] <= x2 and y1 <= key[2] <= y2:
                edges.append((first, nodes[key], level, 0.0, level))
    for x, y, bottom, top in vias:
        edges.append((nodes[(bottom, x, y)], nodes[(top, x, y)], top, 0.0, top))
    return nodes, edges


def net_graph(net, levels, dbu, cache, bterm=None):
    """Nodes, edges and the pins joined to them, or None for a net with no
    wire. Pins: (node, iterm or bterm)."""
    decoded = decode(net, levels, dbu)
    if decoded is None:
        return None
    segments, vias = decoded
    if not segments and not vias:
        return None
    keys = set()
    for level, x1, y1, x2, y2, _ in segments:
        keys.add((level, x1, y1))
        keys.add((level, x2, y2))
    for x, y, bottom, top in vias:
        keys.add((bottom, x, y))
        keys.add((top, x, y))
    pins = attach_pins(net, keys, levels, cache)
    if bterm is not None:
        found = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                level = levels.get(layer.getName()) if layer else None
                for key in keys:
                    if key[0] == level and box.xMin() <= key[1] <= box.xMax() \
                            and box.yMin() <= key[2] <= box.yMax():
                        found.append(key)
        if found:
            pins.append((sorted(found), bterm))
    nodes, edges = build(segments, vias, [key for found, _ in pins for key in found])
    for found, _ in pins:
        for key in found[1:]:
            edges.append((nodes[found[0]], nodes[key], found[0][0], 0.0, found[0][0]))
    return nodes, edges, [(nodes[found[0]], term) for found, term in pins]


def terms_of(pins, level_of, cache, blocks):
    """Each pin's part at each level: (node, gate pin or None,
    gate area(level), extra metal(level), diffusion joined(level))."""
    terms = []
    unknown = set()
    for point, iterm in pins:
        if not isinstance(iterm, odb.dbITerm):
            continue
        mterm = iterm.getMTerm()
        master = iterm.getInst().getMaster()
        start = level_of[point]
        if master.isBlock():
            info = blocks.get(master.getName(), {}).get(mterm.getName())
            if info is None:
                # No summary of the block: its abstract's gate area alone
                unknown.add(master.getName())
                area = pin_gate_area(mterm, cache) if iterm.isInputSignal() else 0.0
                terms.append((point, iterm if area > 0 else None,
                               lambda level, a=area: a, lambda level: 0.0, lambda level: False))
                continue
            layers = info["layers"]

            def part(level, index, layers=layers):
                entry = layers.get(str(min(level, max(int(k) for k in layers))))
                return entry[index] if entry else 0
            terms.append((point, iterm if iterm.isInputSignal() else None,
                          lambda level, part=part: part(level, 1),
                          lambda level, part=part: part(level, 0),
                          lambda level, part=part: bool(part(level, 2))))
        elif master.getName() == DIODE:
            joined = pin_diff_area(mterm, cache) > 0.16
            terms.append((point, None, lambda level: 0.0, lambda level: 0.0,
                          lambda level, j=joined, s=start: j and level >= s))
        elif iterm.isOutputSignal():
            # A driver's output diffusion; the deck counts any over 0.16 um2
            terms.append((point, None, lambda level: 0.0, lambda level: 0.0,
                          lambda level, s=start: level >= s))
        elif iterm.isInputSignal():
            area = pin_gate_area(mterm, cache)
            if area > 0:
                terms.append((point, iterm, lambda level, a=area: a, lambda level: 0.0,
                              lambda level: False))
    return terms, unknown


def components(nodes, edges, level):
    union = Union(len(nodes))
    for a, b, edge_level, _, _ in edges:
        if edge_level <= level:
            union.join(a, b)
    return union


def net_ratios(net, levels, top_level, dbu, cache, blocks):
    """Cumulative stricter ratio of each gate pin on the net, the pins found
    on no wire point, and the blocks that had no summary."""
    graph = net_graph(net, levels, dbu, cache)
    if graph is None:
        return [], 0, set()
    nodes, edges, pins = graph
    level_of = {index: key[0] for key, index in nodes.items()}
    missed = len(net.getITerms()) - len(pins)
    terms, unknown = terms_of(pins, level_of, cache, blocks)
    gates = [index for index, term in enumerate(terms) if term[1] is not None]
    if not gates:
        return [], missed, unknown
    ratios = {index: 0.0 for index in gates}
    layers = {index: [] for index in gates}
    for level in range(1, top_level + 1):
        union = components(nodes, edges, level)
        metal = {}
        for a, _, _, area, segment_level in edges:
            if segment_level == level and area > 0:
                root = union.find(a)
                metal[root] = metal.get(root, 0.0) + area
        joined = set()
        gate_total = {}
        for point, _, gate, extra, diffusion in terms:
            if level_of[point] > level:
                continue
            root = union.find(point)
            if extra(level) > 0:
                metal[root] = metal.get(root, 0.0) + extra(level)
            if diffusion(level):
                joined.add(root)
            if gate(level) > 0:
                gate_total[root] = gate_total.get(root, 0.0) + gate(level)
        for index in gates:
            point = terms[index][0]
            if level_of[point] > level:
                continue
            root = union.find(point)
            if root in joined or root not in metal or gate_total.get(root, 0.0) <= 0:
                continue
            add = metal[root] / gate_total[root]
            ratios[index] += add
            if add >= 1.0:
                layers[index].append(level)
    return [(terms[index][1], ratios[index], layers[index]) for index in gates], missed, unknown


def block_summary(block, levels, top_level, dbu, cache):
    """For each signal port of a block: at each level from the port's own,
    the metal of that level joined to the port inside the block, the gate
    area joined to it, and whether a diffusion is joined."""
    summary = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND") or bterm.getNet() is None:
            continue
        graph = net_graph(bterm.getNet(), levels, dbu, cache, bterm=bterm)
        if graph is None:
            continue
        nodes, edges, pins = graph
        port = [point for point, term in pins if term == bterm]
        if not port:
            summary[bterm.getName()] = None
            continue
        level_of = {index: key[0] for key, index in nodes.items()}
        terms, _ = terms_of(pins, level_of, cache, {})
        start = level_of[port[0]]
        layers = {}
        for level in range(start, top_level + 1):
            union = components(nodes, edges, level)
            root = union.find(port[0])
            metal = sum(area for a, _, _, area, segment_level in edges
                        if segment_level == level and area > 0 and union.find(a) == root)
            gate = 0.0
            joined = 0
            for point, _, gate_area, _, diffusion in terms:
                if level_of[point] <= level and union.find(point) == root:
                    gate += gate_area(level)
                    joined = joined or int(diffusion(level))
            layers[str(level)] = [round(metal, 4), round(gate, 4), joined]
        summary[bterm.getName()] = {"level": start, "layers": layers}
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True)
    parser.add_argument("--threshold", type=float, default=180.0)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fail", action="store_true", help="exit 1 when a gate is listed")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=SUMMARY.json",
                        help="a hardened block's port summary, written by --summary on its own database")
    parser.add_argument("--summary", action="store_true",
                        help="write this block's port summary to --out instead of a list")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    chip = db.getChip()
    if chip is None:
        print(f"ERROR {args.db} holds no design")
        return 2
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()
    tech = db.getTech()
    levels = {}
    names = {}
    for layer in tech.getLayers():
        if layer.getType() == "ROUTING":
            levels[layer.getName()] = layer.getRoutingLevel()
            names[layer.getRoutingLevel()] = layer.getName()
    top_level = max(levels.values())

    cache = {}
    if args.summary:
        summary = block_summary(block, levels, top_level, dbu, cache)
        lost = sorted(name for name, value in summary.items() if value is None)
        with open(args.out, "w") as handle:
            json.dump({name: value for name, value in summary.items() if value is not None},
                      handle, indent=0, sort_keys=True)
        print(f"INFO {block.getName()}: {len(summary) - len(lost)} ports summarised in {args.out}")
        if lost:
            print(f"FAIL {len(lost)} ports found on no wire point, the first {lost[0]}")
            return 2
        return 0
    blocks = {}
    for entry in args.block:
        master, _, path = entry.partition("=")
        with open(path) as handle:
            blocks[master] = json.load(handle)
    unknown_blocks = set()
    listed = []
    nets = 0
    judged = 0
    unrouted = 0
    unjoined = 0
    worst = (0.0, "")
    for net in sorted(block.getNets(), key=lambda n: n.getName()):
        if net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        if net.getWire() is None:
            if len(net.getITerms()) + len(net.getBTerms()) > 1:
                unrouted += 1
            continue
        nets += 1
        ratios, missed, unknown = net_ratios(net, levels, top_level, dbu, cache, blocks)
        unjoined += missed
        unknown_blocks |= unknown
        for iterm, ratio, layer_list in ratios:
            judged += 1
            name = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
            if ratio > worst[0]:
                worst = (ratio, name)
            if ratio >= args.threshold:
                listed.append((iterm.getInst().getName(), iterm.getMTerm().getName(), net.getName(),
                               ratio, ",".join(names[level] for level in layer_list)))
    with open(args.out, "w") as handle:
        for inst, pin, net_name, ratio, layer_names in listed:
            handle.write(f"{inst} {pin} {net_name} {ratio:.1f} {layer_names}\n")
    print(f"INFO {nets} routed nets, {judged} gate pins judged, {unrouted} nets with pins and no wire, "
          f"{unjoined} instance pins found on no wire point")
    print(f"INFO worst stricter ratio {worst[0]:.1f} at {worst[1]}")
    print(f"{'FAIL' if listed else 'PASS'} {len(listed)} gate pins at or over {args.threshold:g}, listed in {args.out}")
    if unknown_blocks:
        print(f"INFO blocks judged by their abstracts' gate areas alone, with no summary: "
              f"{' '.join(sorted(unknown_blocks))}")
    if unrouted:
        print(f"FAIL {unrouted} nets have pins and no routed wire")
        return 2
    return 1 if (listed and args.fail) else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================
# antenna_report.py
# Summary of a KLayout antenna report database (.lyrdb)
# ============================================================
"""Count the items of an antenna run's report by rule and fail on any.

The stricter copy of the kit's antenna deck (make antenna-strict) counts a
gate as unprotected unless a diode of more than 0.16 um2 sits on the same
net at the layer in question, so it flags nets across a hardened
partition's edge that the kit's own deck passes. Every item is a miss; the
summary gives the count by rule and the first items' places.
"""

import argparse
import sys
import xml.etree.ElementTree as ET


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lyrdb")
    parser.add_argument("--show", type=int, default=10, help="items to print")
    args = parser.parse_args()

    try:
        root = ET.parse(args.lyrdb).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"FAIL cannot read {args.lyrdb}: {error}")
        print("ANTENNA FAIL")
        return 1

    categories = [(c.findtext("name") or "").strip("'") for c in root.iter("category")]
    categories = [name for name in categories if name]
    if not categories:
        print(f"FAIL {args.lyrdb} lists no rule: the deck did not run whole")
        print("ANTENNA FAIL")
        return 1

    counts = {name: 0 for name in categories}
    worst = {}
    places = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        counts[category] = counts.get(category, 0) + 1
        shape = ""
        ratio = 0.0
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon:") or text.startswith("box:"):
                shape = text
            elif text.startswith("[#sum_") or text.startswith("[#m1_ratio]"):
                try:
                    ratio = max(ratio, float(text.split("float:")[1]))
                except (IndexError, ValueError):
                    print(f"FAIL unparsed value in {category}: {text}")
                    print("ANTENNA FAIL")
                    return 1
        worst[category] = max(worst.get(category, 0.0), ratio)
        places.append((ratio, category, shape))

    total = sum(counts.values())
    print(f"INFO {len(categories)} rules in the report")
    for name in sorted(counts):
        if counts[name]:
            print(f"FAIL {name}: {counts[name]} items, cumulative ratio up to {worst[name]:.1f}")
    for ratio, category, shape in sorted(places, reverse=True)[:args.show]:
        print(f"INFO {category}: ratio {ratio:.1f} at {shape}")
    if total:
        print(f"ANTENNA FAIL: {total} items")
        return 1
    print("ANTENNA PASS: no item in any rule")
    return 0


if __name__ == "__main__":
    sys.exit(main())

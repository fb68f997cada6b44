#!/usr/bin/env python3
# ============================================================
# spef_filter.py
# A SPEF without the nets that a repair has changed
# ============================================================
"""Copy a SPEF, leaving out the *D_NET sections of the nets named in a list.

The ECO stage reads the result after each repair, so that every net the
repair did not change is timed on its extracted wiring again, while the
changed nets keep the resizer's estimate until they are routed and
extracted. Names are compared with their escapes removed, since the
database and the SPEF escape brackets and dividers differently.

Exits with an error when the SPEF has no name map entry or no net, or
when a *D_NET line can't be read.
"""

import argparse
import sys


def plain(name):
    """A net name without its escape characters"""
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spef", help="SPEF to copy")
    parser.add_argument("exclude", help="file with one net name a line")
    parser.add_argument("out", help="SPEF written")
    args = parser.parse_args()

    with open(args.exclude) as handle:
        excluded = {plain(line.strip()) for line in handle if line.strip()}

    names = {}
    kept = dropped = 0
    in_map = False
    skipping = False
    with open(args.spef) as source, open(args.out, "w") as target:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
                target.write(line)
                continue
            if in_map:
                if line.startswith("*") and not line.startswith("*D_NET") and " " in line \
                        and line[1:line.index(" ")].isdigit():
                    index, name = line.split(None, 1)
                    names[index] = plain(name.strip())
                    target.write(line)
                    continue
                if line.strip() == "":
                    target.write(line)
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    sys.exit(f"spef_filter: unread line: {line.rstrip()}")
                key = fields[1]
                name = names.get(key, plain(key)) if key.startswith("*") else plain(key)
                if key.startswith("*") and key not in names:
                    sys.exit(f"spef_filter: {key} is not in the name map")
                skipping = name in excluded
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            if not skipping:
                target.write(line)
            if skipping and line.startswith("*END"):
                skipping = False

    if not names:
        sys.exit(f"spef_filter: no name map in {args.spef}")
    if kept + dropped == 0:
        sys.exit(f"spef_filter: no *D_NET in {args.spef}")
    print(f"spef_filter: {kept} nets kept, {dropped} left out of {kept + dropped}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================
# sdc.py
# Mode constraints and the files they source
# ============================================================

import argparse
import pathlib
import re
import sys

SIBLING = re.compile(r"^\s*source\s+\[file join \$constraints (\S+)\]\s*$")
ABSOLUTE = re.compile(r"^\s*source\s+(/\S+)\s*$")
SOURCE = re.compile(r"^\s*source\s")
DRIVER = re.compile(r"^\s*set_driving_cell\s")

parser = argparse.ArgumentParser()
parser.add_argument("sdc", nargs="+", type=pathlib.Path, help="mode SDC files")
parser.add_argument("--out", required=True, type=pathlib.Path)
parser.add_argument("--no-driver", action="store_true", help="leave out set_driving_cell lines")
arguments = parser.parse_args()

# Every file that a mode reaches
pending = list(arguments.sdc)
found = {}
errors = []
while pending:
    path = pending.pop(0)
    if path.name in found:
        continue
    if not path.is_file():
        errors.append(f"missing {path}")
        continue
    found[path.name] = path
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if match := SIBLING.match(line):
            pending.append(path.parent / match[1])
        elif match := ABSOLUTE.match(line):
            if not pathlib.Path(match[1]).is_file():
                errors.append(f"{path}:{number}: missing {match[1]}")
        elif SOURCE.match(line):
            errors.append(f"{path}:{number}: a source that this script can't follow: {line.strip()}")

if errors:
    for error in errors:
        print(f"FAIL {error}")
    sys.exit(1)

# Copies, side by side, so that each file finds its siblings again
arguments.out.mkdir(parents=True, exist_ok=True)
removed = 0
for name, path in found.items():
    lines = path.read_text().splitlines(keepends=True)
    if arguments.no_driver:
        kept = [line for line in lines if not DRIVER.match(line)]
        removed += len(lines) - len(kept)
        lines = kept
    (arguments.out / name).write_text("".join(lines))
    print(f"INFO {path} -> {arguments.out / name}")

if arguments.no_driver:
    print(f"INFO {removed} set_driving_cell lines left out")

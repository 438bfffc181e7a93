#!/usr/bin/env python3
# ============================================================================
# moved_pin.py
# Abstract and pin order with one pin moved
# ============================================================================

# Copies an abstract and its pin order with apb_paddr[0] moved two M5
# tracks east along the north edge, in both files alike, so that the
# frozen abstract check must fail on the copy.

import re
import sys
from pathlib import Path

PIN = "apb_paddr[0]"
SHIFT_UM = 0.192


def move_rect(line):
    found = re.match(r"^(\s*RECT\s+)(\S+)(\s+)(\S+)(\s+)(\S+)(\s+)(\S+)(\s*;\s*)$", line)
    if not found:
        return line
    parts = list(found.groups())
    for index in (1, 5):
        parts[index] = f"{float(parts[index]) + SHIFT_UM:g}"
    return "".join(parts)


def main():
    if len(sys.argv) != 5:
        print("usage: moved_pin.py LEF PINS CASE_LEF CASE_PINS")
        return 1
    lef, pins, case_lef, case_pins = (Path(name) for name in sys.argv[1:])

    lines = []
    inside = False
    moved = 0
    for line in lef.read_text().splitlines():
        if line.strip() == f"PIN {PIN}":
            inside = True
        elif line.strip() == f"END {PIN}":
            inside = False
        elif inside:
            new = move_rect(line)
            moved += new != line
            line = new
        lines.append(line)
    if moved == 0:
        print(f"moved_pin.py: {lef} has no shape of {PIN}")
        return 1
    case_lef.write_text("\n".join(lines) + "\n")

    rows = []
    found = False
    for line in pins.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == PIN:
            name, edge, layer, x, y = fields
            line = f"{name:<20} {edge:<6} {layer:<5} {float(x) + SHIFT_UM:10.3f} {float(y):10.3f}"
            found = True
        rows.append(line)
    if not found:
        print(f"moved_pin.py: {pins} does not list {PIN}")
        return 1
    case_pins.write_text("\n".join(rows) + "\n")
    print(f"moved_pin.py: {PIN} moved {SHIFT_UM} um east in {case_lef} and {case_pins}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

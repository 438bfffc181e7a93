#!/usr/bin/env python3
# ============================================================================
# area_inventory.py
# Flip-flops and cell area by unit and lane stage
# ============================================================================
"""Inventory of synthesized netlists, side by side.

Each design is given as LABEL=SYNTH_DIR, the folder of one synthesis run
with its netlist, cell usage and unit table. The report counts cells, area,
flip-flops, inverters, buffers and sized-up cells, the flip-flops of each
unit, the rate lane's flip-flops by stage and the cell area of each unit.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

CELL_LINE = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+(\S+_ASAP7_75t_\S+)\s*$")
INSTANCE = re.compile(r"^\s*(\S+_ASAP7_75t_(?:R|L|SL))\s+(\S+)\s*\(")
LANE_REGISTER = re.compile(r"^u_engine\.g_lane\[(\d+)\]\.u_lane\.(.*?)(?:\$_[A-Z0-9_]+_)?$")
DRIVE = re.compile(r"x(\d+)(?:f)?_ASAP7")


def fail(message):
    print(f"area_inventory: {message}", file=sys.stderr)
    sys.exit(1)


def read_cell_areas(path):
    areas = {}
    for line in path.read_text().splitlines():
        match = CELL_LINE.match(line)
        if match:
            count, area, cell = int(match.group(1)), float(match.group(2)), match.group(3)
            areas[cell] = area / count
    if not areas:
        fail(f"{path} lists no cells of the kit")
    return areas


def read_unit_areas(path):
    units = {}
    for line in path.read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) != 3:
            fail(f"{path}: unparsed line '{line}'")
        units[fields[0]] = float(fields[2])
    return units


def lane_stage(name):
    """Stage label of a register of the rate lane, from its name."""
    if name.startswith("valid_s"):
        return "valid flags"
    if name.startswith("delay_line"):
        return "delay line"
    if name.startswith("divide_flags"):
        return "divider flags"
    match = re.match(r"u_divider\.g_stage\[(\d+)\]\.(?:g_carry\.)?(\w+)", name)
    if match:
        kind = "quotient" if match.group(2) == "quotient_q" else "remainder, divisor"
        return f"divider {kind}"
    match = re.match(r"\w+?_s(\d+)\b", name)
    if match:
        return f"stage {int(match.group(1)):2d}"
    return "other"


def inventory(folder):
    netlist = folder / "krosnova_cnm.v"
    usage = folder / "cell_usage.txt"
    units = folder / "units" / "units.txt"
    for path in (netlist, usage, units):
        if not path.is_file():
            fail(f"no {path}")
    areas = read_cell_areas(usage)

    figures = Counter()
    unit_flops = Counter()
    stage_flops = defaultdict(Counter)
    lane_names = defaultdict(set)
    for line in netlist.read_text().splitlines():
        match = INSTANCE.match(line)
        if not match:
            continue
        cell, name = match.group(1), match.group(2).lstrip("\\")
        if cell not in areas:
            fail(f"{netlist}: cell {cell} is not in {usage}")
        area = areas[cell]
        if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        figures["cells"] += 1
        figures["area"] += area
        flavour = cell.rsplit("_", 1)[1]
        figures[f"area {flavour}"] += area
        drive = DRIVE.search(cell)
        if cell.startswith(("DFF", "SDF")):
            figures["flip-flops"] += 1
            figures["flip-flop area"] += area
            unit = name.split(".", 1)[0]
            unit_flops[unit] += 1
            lane = LANE_REGISTER.match(name)
            if lane:
                stage = lane_stage(lane.group(2))
                stage_flops[stage][int(lane.group(1))] += 1
                base = re.sub(r"\[\d+\]$", "", lane.group(2))
                lane_names[stage].add(re.sub(r"\[\d+\]", "[]", base))
        elif cell.startswith("INV"):
            figures["inverters"] += 1
            figures["inverter area"] += area
        elif cell.startswith("BUF"):
            figures["buffers"] += 1
            figures["buffer area"] += area
        elif cell.startswith("ICG"):
            figures["clock gates"] += 1
        if drive and int(drive.group(1)) > 2 and not cell.startswith(("DFF", "SDF", "ICG")):
            figures["sized-up area"] += area
    if figures["cells"] == 0:
        fail(f"{netlist} has no cells of the kit")
    return figures, unit_flops, stage_flops, lane_names, read_unit_areas(units)


def table(title, header, rows, widths):
    lines = [title, ""]
    lines.append("".join(f"{cell:>{width}}" if i else f"{cell:<{width}}" for i, (cell, width) in enumerate(zip(header, widths))))
    for row in rows:
        lines.append("".join(f"{cell:>{width}}" if i else f"{cell:<{width}}" for i, (cell, width) in enumerate(zip(row, widths))))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("designs", nargs="+", help="LABEL=SYNTH_DIR")
    parser.add_argument("--core", type=float, required=True, help="core area in um2")
    parser.add_argument("--macros", type=float, required=True, help="macro and sensor area in um2")
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    labels, results = [], []
    for design in args.designs:
        label, _, folder = design.partition("=")
        if not folder:
            fail(f"'{design}' is not LABEL=SYNTH_DIR")
        labels.append(label)
        results.append(inventory(Path(folder)))

    width = max(14, *(len(label) + 2 for label in labels))
    widths = [34] + [width] * len(labels)
    out = ["Generated by scripts/area_inventory.py (make area_inventory)\n"]

    rows = []
    for key, form in (("cells", "{:,.0f}"), ("area", "{:,.1f}"), ("flip-flops", "{:,.0f}"),
                      ("flip-flop area", "{:,.1f}"), ("inverters", "{:,.0f}"), ("inverter area", "{:,.1f}"),
                      ("buffers", "{:,.0f}"), ("buffer area", "{:,.1f}"), ("sized-up area", "{:,.1f}"),
                      ("clock gates", "{:,.0f}"), ("area L", "{:,.1f}"), ("area SL", "{:,.1f}")):
        rows.append([key] + [form.format(result[0][key]) for result in results])
    rows.append(["start utilization"] + [f"{100 * (r[0]['area'] + args.macros) / args.core:.2f}%" for r in results])
    out.append(table("Standard cells (um2), macros and sensor left out", ["figure"] + labels, rows, widths))

    units = sorted(set().union(*(result[1] for result in results)))
    rows = [[unit] + [f"{result[1][unit]:,}" for result in results] for unit in units]
    out.append(table("Flip-flops by unit", ["unit"] + labels, rows, widths))

    units = sorted(set().union(*(result[4] for result in results)) - {"total"})
    rows = [[unit] + [f"{result[4].get(unit, 0.0):,.1f}" for result in results] for unit in units]
    out.append(table("Cell area by unit, macros included (um2)", ["unit"] + labels, rows, widths))

    stages = sorted(set().union(*(result[2] for result in results)))
    rows = []
    for stage in stages:
        rows.append([stage] + [f"{sum(result[2][stage].values()):,}" for result in results])
    out.append(table("Rate lane flip-flops by stage, three lanes", ["stage"] + labels, rows, widths))

    lines = ["Rate lane registers by stage", ""]
    for label, result in zip(labels, results):
        lines.append(label)
        for stage in sorted(result[3]):
            lines.append(f"  {stage:<26} {' '.join(sorted(result[3][stage]))}")
        lines.append("")
    out.append("\n".join(lines))

    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(out))
    print(args.report.read_text())


if __name__ == "__main__":
    main()

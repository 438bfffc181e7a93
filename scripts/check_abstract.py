#!/usr/bin/env python3
# ============================================================================
# check_abstract.py
# Block abstract against the floorplan and the pin order
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

SIGNAL_LAYERS = [f"M{level}" for level in range(1, 8)]
SUPPLY_STRAP_LAYER = "M8"
SUPPLY_PIN_LAYER = "M9"
TOLERANCE_UM = 0.001

# Edge of each port in the floorplan, and the pin layer of each edge
EDGES = (
    ("west", re.compile(r"^(arr_|dep_|clk$|rst_n$)")),
    ("east", re.compile(r"^(mark_|pfc_)")),
    ("north", re.compile(r".")),
)
EDGE_LAYERS = {"west": "M4", "east": "M4", "north": "M5"}


class CheckError(Exception):
    pass


def read_text(path):
    try:
        return path.read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")


def rect_of(line, path):
    found = re.match(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$", line)
    if not found:
        raise CheckError(f"{path}: unexpected shape {line.strip()!r}")
    return tuple(float(value) for value in found.groups())


# The macro's size, its pins with their use and shapes by layer, and its
# obstructions by layer
def read_abstract(path):
    text = read_text(path)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.MULTILINE)
    if not size or not re.search(r"^\s*CLASS\s+BLOCK\s*;", text, re.MULTILINE):
        raise CheckError(f"{path} has no block macro with a size")
    pins = {}
    obstructions = {}
    antennas = len(re.findall(r"^\s*ANTENNA\w*", text, re.MULTILINE))
    pin = None
    in_obs = False
    layer = None
    for line in text.splitlines():
        if re.match(r"^\s*PIN\s+(\S+)", line):
            pin = re.match(r"^\s*PIN\s+(\S+)", line).group(1)
            pins[pin] = {"use": None, "shapes": []}
        elif pin and re.match(rf"^\s*END\s+{re.escape(pin)}\s*$", line):
            pin = None
        elif pin and re.match(r"^\s*USE\s+(\S+)\s*;", line):
            pins[pin]["use"] = re.match(r"^\s*USE\s+(\S+)\s*;", line).group(1)
        elif re.match(r"^\s*OBS\s*$", line):
            in_obs = True
        elif in_obs and re.match(r"^\s*END\s*$", line):
            in_obs = False
        elif re.match(r"^\s*LAYER\s+(\S+)\s*;", line):
            layer = re.match(r"^\s*LAYER\s+(\S+)\s*;", line).group(1)
        elif re.match(r"^\s*RECT\b", line):
            rect = rect_of(line, path)
            if pin:
                pins[pin]["shapes"].append((layer, rect))
            elif in_obs:
                obstructions.setdefault(layer, []).append(rect)
            else:
                raise CheckError(f"{path}: shape outside a pin or obstruction: {line.strip()!r}")
    return (float(size.group(1)), float(size.group(2))), pins, obstructions, antennas


def read_die(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.MULTILINE)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.MULTILINE)
    if not units or not die:
        raise CheckError(f"{path} gives no units and die area")
    scale = float(units.group(1))
    lx, ly, ux, uy = (int(value) / scale for value in die.groups())
    return ux - lx, uy - ly


def read_pin_order(path):
    order = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0].split() != ["pin", "edge", "layer", "x_um", "y_um"]:
        raise CheckError(f"{path}: unexpected header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 5:
            raise CheckError(f"{path}:{number}: unexpected row {line!r}")
        order[fields[0]] = (fields[1], fields[2], float(fields[3]), float(fields[4]))
    if not order:
        raise CheckError(f"{path} lists no pins")
    return order


def edge_of(rect, width, height):
    center_x = (rect[0] + rect[2]) / 2
    center_y = (rect[1] + rect[3]) / 2
    gaps = {"west": center_x, "east": width - center_x, "south": center_y, "north": height - center_y}
    return min(gaps, key=gaps.get), center_x, center_y


def covers(rect, width, height):
    return all(abs(a - b) <= TOLERANCE_UM for a, b in zip(rect, (0.0, 0.0, width, height)))


def inside(rect, width, height):
    return rect[0] >= -TOLERANCE_UM and rect[1] >= -TOLERANCE_UM and rect[2] <= width + TOLERANCE_UM and rect[3] <= height + TOLERANCE_UM


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract", type=Path)
    parser.add_argument("--pins", required=True, type=Path, help="pin order file")
    parser.add_argument("--def", dest="layout", required=True, type=Path, help="final DEF")
    parser.add_argument("--tech-lef", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path)
    args = parser.parse_args()

    try:
        size, pins, obstructions, antennas = read_abstract(args.abstract)
        die = read_die(args.layout)
        order = read_pin_order(args.pins)
        kit_antennas = bool(re.search(r"^\s*ANTENNA", read_text(args.tech_lef), re.MULTILINE))
    except CheckError as error:
        print(f"check_abstract: {error}", file=sys.stderr)
        return 1
    width, height = size
    rows = []

    def row(item, expected, found, passed):
        rows.append((item, str(expected), str(found), "pass" if passed else "FAIL"))

    row("outline um", f"{die[0]:.3f} x {die[1]:.3f}", f"{width:.3f} x {height:.3f}",
        abs(width - die[0]) <= TOLERANCE_UM and abs(height - die[1]) <= TOLERANCE_UM)

    # Signal pins
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    row("signal pins", f"{len(order)} of the pin order", len(signals), set(signals) == set(order))
    counts = {}
    wrong = []
    for name, pin in sorted(signals.items()):
        if len(pin["shapes"]) != 1:
            wrong.append(f"{name}: {len(pin['shapes'])} shapes")
            continue
        layer, rect = pin["shapes"][0]
        edge, center_x, center_y = edge_of(rect, width, height)
        counts[(edge, layer)] = counts.get((edge, layer), 0) + 1
        plan_edge = next(edge for edge, pattern in EDGES if pattern.match(name))
        if edge != plan_edge or layer != EDGE_LAYERS[plan_edge]:
            wrong.append(f"{name}: {edge} {layer}, floorplan {plan_edge} {EDGE_LAYERS[plan_edge]}")
        if name in order:
            order_edge, order_layer, order_x, order_y = order[name]
            if (order_edge, order_layer) != (edge, layer) or abs(order_x - center_x) > TOLERANCE_UM or abs(order_y - center_y) > TOLERANCE_UM:
                wrong.append(f"{name}: {edge} {layer} ({center_x:.3f}, {center_y:.3f}), pin order {order_edge} {order_layer} ({order_x:.3f}, {order_y:.3f})")
    for edge in ("west", "north", "east", "south"):
        layers = sorted({layer for (side, layer) in counts if side == edge})
        found = ", ".join(f"{counts[(edge, layer)]} on {layer}" for layer in layers) or "none"
        expected = f"on {EDGE_LAYERS[edge]}" if edge in EDGE_LAYERS else "none"
        row(f"{edge} pins", expected, found, edge in EDGE_LAYERS and layers in ([], [EDGE_LAYERS[edge]]) or edge not in EDGE_LAYERS and not layers)
    row("pins at edge, layer and place", "floorplan and pin order", f"{len(wrong)} differ", not wrong)

    # Obstructions
    for layer in SIGNAL_LAYERS:
        shapes = obstructions.get(layer, [])
        row(f"obstruction {layer}", "whole outline", f"{len(shapes)} shapes",
            len(shapes) == 1 and covers(shapes[0], width, height))
    straps = obstructions.get(SUPPLY_STRAP_LAYER, [])
    row(f"obstruction {SUPPLY_STRAP_LAYER}", "supply straps", f"{len(straps)} shapes",
        bool(straps) and all(inside(rect, width, height) and not covers(rect, width, height) for rect in straps))
    above = sorted(layer for layer in obstructions if layer not in SIGNAL_LAYERS and re.match(r"^M\d+$", layer) and layer != SUPPLY_STRAP_LAYER)
    row("obstruction above M8", "none", ", ".join(above) or "none", not above)

    # Supply pins
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        layers = sorted({layer for layer, _ in pin["shapes"]}) if pin else []
        found = f"{pin['use']}, {len(pin['shapes'])} shapes on {', '.join(layers) or 'no layer'}" if pin else "missing"
        row(f"supply pin {name}", f"{use}, shapes on {SUPPLY_PIN_LAYER}", found,
            bool(pin) and pin["use"] == use and layers == [SUPPLY_PIN_LAYER] and all(inside(rect, width, height) for _, rect in pin["shapes"]))

    row("antenna figures", "as the kit's LEF" + ("" if kit_antennas else " (none)"), antennas,
        antennas > 0 if kit_antennas else antennas == 0)

    lines = [f"{'item':<30} {'expected':<28} {'found':<32} result"]
    lines += [f"{item:<30} {expected:<28} {found:<32} {result}" for item, expected, found, result in rows]
    if wrong:
        lines.append("")
        lines += [f"  {text}" for text in wrong[:20]]
    failures = sum(result == "FAIL" for *_, result in rows)
    lines.append("")
    lines.append(f"abstract: {len(rows) - failures} passed, {failures} failed")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# check_frozen_abstract.py
# Abstract and pin order against a frozen release
# ============================================================================

import argparse
import difflib
import sys
from pathlib import Path

from check_abstract import CheckError, read_abstract, read_pin_order, read_text

SHOWN = 20


# LEF comments carry the writer's version, so they are left out of the
# comparison of text.
def lef_lines(path):
    return [line for line in read_text(path).splitlines() if not line.lstrip().startswith("#")]


def pin_order_rows(path):
    return [line.split()[0] for line in read_text(path).splitlines()[1:]]


def shape_text(shapes):
    return "; ".join(f"{layer} " + " ".join(f"{value:.3f}" for value in rect) for layer, rect in sorted(shapes))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, type=Path, help="abstract of this release")
    parser.add_argument("--pins", required=True, type=Path, help="pin order of this release")
    parser.add_argument("--frozen-lef", required=True, type=Path)
    parser.add_argument("--frozen-pins", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path)
    args = parser.parse_args()

    rows = []
    differences = []

    def row(item, frozen, found, passed):
        rows.append((item, str(frozen), str(found), "pass" if passed else "FAIL"))

    try:
        for new, frozen in ((args.lef, args.frozen_lef), (args.pins, args.frozen_pins)):
            if new.resolve() == frozen.resolve():
                raise CheckError(f"{new} is the frozen file itself")
        frozen_size, frozen_pins, frozen_obstructions, _ = read_abstract(args.frozen_lef)
        size, pins, obstructions, _ = read_abstract(args.lef)
        frozen_order = read_pin_order(args.frozen_pins)
        order = read_pin_order(args.pins)
        frozen_lines = lef_lines(args.frozen_lef)
        new_lines = lef_lines(args.lef)
        frozen_sequence = pin_order_rows(args.frozen_pins)
        sequence = pin_order_rows(args.pins)
        pin_text_same = read_text(args.pins) == read_text(args.frozen_pins)
    except CheckError as error:
        print(f"check_frozen_abstract: {error}", file=sys.stderr)
        return 1

    # Abstract
    changes = [line[0] for line in difflib.unified_diff(frozen_lines, new_lines, n=0, lineterm="")
               if line[:1] in "+-" and line[:3] not in ("+++", "---")]
    row("abstract text", f"{len(frozen_lines)} lines", f"{changes.count('-')} removed, {changes.count('+')} added",
        not changes)
    row("outline um", f"{frozen_size[0]:.3f} x {frozen_size[1]:.3f}", f"{size[0]:.3f} x {size[1]:.3f}", size == frozen_size)

    added = sorted(set(pins) - set(frozen_pins))
    removed = sorted(set(frozen_pins) - set(pins))
    row("pins", len(frozen_pins), f"{len(pins)}, {len(added)} added, {len(removed)} removed", not added and not removed)
    differences += [f"pin {name} added" for name in added] + [f"pin {name} removed" for name in removed]

    moved = []
    for name in sorted(set(pins) & set(frozen_pins)):
        old, new = frozen_pins[name], pins[name]
        if old["use"] != new["use"] or sorted(old["shapes"]) != sorted(new["shapes"]):
            moved.append(name)
            differences.append(f"pin {name}: {old['use']} {shape_text(old['shapes'])} -> {new['use']} {shape_text(new['shapes'])}")
    row("pin use and shapes", "as frozen", f"{len(moved)} differ", not moved)

    layers = sorted(set(obstructions) | set(frozen_obstructions))
    changed_layers = [layer for layer in layers if sorted(obstructions.get(layer, [])) != sorted(frozen_obstructions.get(layer, []))]
    for layer in changed_layers:
        differences.append(f"obstruction {layer}: {len(frozen_obstructions.get(layer, []))} shapes -> {len(obstructions.get(layer, []))}, not the same")
    row("obstructions", f"{len(frozen_obstructions)} layers", f"{len(changed_layers)} layers differ", not changed_layers)

    # Pin order
    row("pin order text", f"{len(frozen_sequence)} pins", "identical" if pin_text_same else "differs", pin_text_same)
    placed = [name for name in sorted(set(order) & set(frozen_order)) if order[name] != frozen_order[name]]
    for name in placed:
        differences.append(f"pin order {name}: {' '.join(map(str, frozen_order[name]))} -> {' '.join(map(str, order[name]))}")
    row("pin order rows", "as frozen", f"{len(placed)} differ, {len(set(order) ^ set(frozen_order))} not in both",
        not placed and set(order) == set(frozen_order))
    row("pin order sequence", "as frozen", "same" if sequence == frozen_sequence else "differs", sequence == frozen_sequence)

    lines = [f"Abstract {args.lef}", f"against {args.frozen_lef}", "",
             f"{'item':<22} {'frozen':<24} {'found':<36} result"]
    lines += [f"{item:<22} {frozen:<24} {found:<36} {result}" for item, frozen, found, result in rows]
    if differences:
        lines.append("")
        lines += [f"  {text}" for text in differences[:SHOWN]]
        if len(differences) > SHOWN:
            lines.append(f"  and {len(differences) - SHOWN} more")
    failures = sum(result == "FAIL" for *_, result in rows)
    lines.append("")
    lines.append(f"frozen abstract: {len(rows) - failures} passed, {failures} failed")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# compare_masks.py
# Layer differences between two layouts of the block
# ============================================================================

import argparse
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import klayout.db as db

PROCESSES = 4
METAL_LAYER = re.compile(r"^(M[1-9]|V[1-9])$")

# The LEF/DEF reader puts DEF placement blockages on PLACEMENT_BLK, which
# the kit's layer map leaves without a number, and numbers it 31/0 in the
# flow's GDS stream. It is no mask but is held like a base layer.
FLOW_LAYERS = {(31, 0): "PLACEMENT_BLK"}


class CompareError(Exception):
    pass


# Layer names from the kit's technology
def kit_layer_names(technology_file):
    technology = db.Technology()
    technology.load(str(technology_file))
    names = dict(FLOW_LAYERS)
    options = technology.load_layout_options
    layer_map = options.lefdef_config.layer_map.to_string()
    for line in layer_map.splitlines():
        found = re.match(r"^\s*(\S+)\s*:\s*(\d+)/(\d+)\s*$", line)
        if found:
            names[(int(found.group(2)), int(found.group(3)))] = found.group(1)

    # Names with purpose from the layer properties
    properties = technology_file.parent / technology.layer_properties_file
    for entry in ElementTree.parse(properties).iter("properties"):
        source = re.match(r"^(\d+)/(\d+)@", entry.findtext("source") or "")
        name = re.match(r"^\s*\d+\s*/\s*\d+\s+(.+\S)", entry.findtext("name") or "")
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
    return names


# A metal-only change may alter the metal and via layers from M1 up, and
# every other layer is a base layer. The kit has no pad layer, and V9 joins
# M9 to the pad in its connectivity, so V9 counts with the top layers.
def is_base(name):
    return not METAL_LAYER.match(re.split(r"[ .]", name)[0])


def read_top(path, top_name):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CompareError(f"{path} has no cell {top_name}")
    if top.bbox().empty():
        raise CompareError(f"{path}: {top_name} is empty")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.bbox(index).empty():
            layers[(info.layer, info.datatype)] = index
    return layout, top, layers


def labels(top, index):
    found = set()
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


# Both layouts, which the workers inherit by fork
LAYOUTS = []


def compare_layer(key):
    store = db.DeepShapeStore()
    regions = []
    texts = []
    for _, top, layers in LAYOUTS:
        index = layers.get(key)
        regions.append(db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region())
        texts.append(labels(top, index) if index is not None else set())
    difference = regions[0] ^ regions[1]
    return difference.count(), difference.area(), len(texts[0] ^ texts[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", type=Path, help="layout of the released masks")
    parser.add_argument("changed", type=Path, help="layout after the change")
    parser.add_argument("top", help="top cell name")
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--technology", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/KLayout/asap7.lyt")
    args = parser.parse_args()
    started = time.monotonic()
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.unlink(missing_ok=True)

    # Inputs
    try:
        names = kit_layer_names(args.technology)
        LAYOUTS.append(read_top(args.reference, args.top))
        LAYOUTS.append(read_top(args.changed, args.top))
        dbu = LAYOUTS[0][0].dbu
        if LAYOUTS[1][0].dbu != dbu:
            raise CompareError(f"database units differ: {dbu} and {LAYOUTS[1][0].dbu}")
    except (CompareError, OSError, RuntimeError, ElementTree.ParseError) as error:
        args.report.write_text(f"FAIL  no comparison: {error}\n")
        print(f"FAIL  no comparison: {error}")
        return 1

    # Layer by layer XOR
    # The deep XOR of two separate layouts is slow, near ten seconds a
    # layer, so the layers are spread over worker processes.
    keys = sorted(set(LAYOUTS[0][2]) | set(LAYOUTS[1][2]))
    try:
        with ProcessPoolExecutor(PROCESSES, mp_context=multiprocessing.get_context("fork")) as pool:
            results = list(pool.map(compare_layer, keys))
    except Exception as error:
        args.report.write_text(f"FAIL  comparison stopped: {error!r}\n")
        print(f"FAIL  comparison stopped: {error!r}")
        return 1

    # Classes
    rows = []
    for key, (polygons, area, label_count) in zip(keys, results):
        name = names.get(key)
        if name is None:
            kind = "unknown"
        else:
            kind = "base" if is_base(name) else "metal"
        result = "same" if polygons == 0 and label_count == 0 else "differs"
        rows.append((name or "?", f"{key[0]}/{key[1]}", polygons, area * dbu * dbu, label_count, result, kind))

    # Report and verdict
    lines = [f"Reference {args.reference}", f"Changed   {args.changed}", "",
             f"{'layer':<18} {'number':<8} {'polygons':>9} {'area um2':>12} {'labels':>7}  {'result':<8} class"]
    lines += [f"{name:<18} {number:<8} {polygons:>9} {area:>12.4f} {label_count:>7}  {result:<8} {kind}"
              for name, number, polygons, area, label_count, result, kind in rows]
    unknown = [number for name, number, *_, kind in rows if kind == "unknown"]
    base = [f"{name} ({number})" for name, number, *_, result, kind in rows if kind == "base" and result == "differs"]
    metal = [f"{name} ({number})" for name, number, *_, result, kind in rows if kind == "metal" and result == "differs"]
    verdict = []
    if not rows:
        verdict.append("FAIL  no shapes on any layer")
    if unknown:
        verdict.append("FAIL  layers not in the kit's layer map: " + ", ".join(unknown))
    if base:
        verdict.append("FAIL  base layers differ: " + ", ".join(base))
    if not verdict:
        verdict.append("PASS  " + ("only metal and via layers differ: " + ", ".join(metal) if metal else "no layer differs"))
    lines += ["", f"{len(rows)} layers compared in {time.monotonic() - started:.0f} s"] + verdict
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict[0].startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())

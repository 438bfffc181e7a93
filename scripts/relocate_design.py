#!/usr/bin/env python3
# ============================================================================
# relocate_design.py
# Design description of a patched source copy
# ============================================================================

import argparse
import json

RELOCATED = ("rtl/", "tb/", "model/", "constraints/")


def relocate(path, root):
    if isinstance(path, str) and path.startswith(RELOCATED):
        return f"{root}/{path}"
    return path


parser = argparse.ArgumentParser(description="Point a design description at a patched copy of its sources.")
parser.add_argument("design", help="design description inside the copy")
parser.add_argument("root", help="the copy's folder, relative to the project")
parser.add_argument("output")
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

design["files"] = [relocate(path, args.root) for path in design["files"]]
design["model"] = relocate(design["model"], args.root)
design["bench"]["files"] = [relocate(path, args.root) for path in design["bench"]["files"]]
design["bench"]["inc"] = [relocate(path, args.root) for path in design["bench"]["inc"]]
design["flow"]["sdc"] = [relocate(path, args.root) for path in design["flow"]["sdc"]]

with open(args.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")

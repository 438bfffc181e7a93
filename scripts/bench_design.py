#!/usr/bin/env python3
# ============================================================================
# bench_design.py
# Design description with another release's testbench
# ============================================================================

import argparse
import json

parser = argparse.ArgumentParser(description="Take a design description's RTL and another one's bench and model.")
parser.add_argument("design", help="description whose RTL is kept")
parser.add_argument("bench", help="description whose bench and model are taken")
parser.add_argument("output")
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)
with open(args.bench) as handle:
    bench = json.load(handle)

design["bench"] = bench["bench"]
design["model"] = bench["model"]

with open(args.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")

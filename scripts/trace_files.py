#!/usr/bin/env python3
# ============================================================================
# trace_files.py
# File list of a traced bench run, and the names of the bench's runs
# ============================================================================
#
#   trace_files.py DESIGN files [MODULE]
#                                  the design's and bench's files and the
#                                  trace module (default the output trace),
#                                  a line each
#   trace_files.py DESIGN runs     the bench's runs, from its +test= options

import argparse
import json
import os
import sys

TRACE_MODULE = "tests/trace/output_trace.sv"

parser = argparse.ArgumentParser(description="Files and runs of a design description's bench, for traced runs.")
parser.add_argument("design")
parser.add_argument("what", choices=["files", "runs"])
parser.add_argument("module", nargs="?", default=TRACE_MODULE, help="the second top's file")
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

if args.what == "runs":
    runs = [option[len("+test="):] for option in design["bench"]["plusargs"] if option.startswith("+test=")]
    if not runs:
        sys.exit(f"trace_files: {args.design} names no bench run")
    print(" ".join(runs))
    sys.exit(0)

files = []
for path in design["files"] + design["bench"]["files"] + [args.module]:
    expanded = os.path.expandvars(path)
    if "$" in expanded or not os.path.isfile(expanded):
        sys.exit(f"trace_files: {path} is missing")
    files.append(expanded)
for folder in design["bench"]["inc"]:
    files.append(f"+incdir+{folder}")
print("\n".join(files))

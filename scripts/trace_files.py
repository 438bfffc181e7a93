#!/usr/bin/env python3
# ============================================================================
# trace_files.py
# File list of a traced bench run, and the names of the bench's runs
# ============================================================================
#
#   trace_files.py DESIGN files [MODULE]
#                                  the design's and bench's files and the
#                                  trace module (default the output trace),
#                                  a line each, and the bench top as the
#                                  define BENCH_TOP
#   trace_files.py DESIGN runs     the bench's runs, from its +test= options
#   trace_files.py DESIGN top      the bench top
#
# With --bench CONFIG, the bench is the [[extra_bench]] entry of that sign-off
# configuration instead of the design's own. CONFIG:TOP picks the entry of
# that top where the configuration holds several.

import argparse
import json
import os
import sys
import tomllib

TRACE_MODULE = "tests/trace/output_trace.sv"

parser = argparse.ArgumentParser(description="Files and runs of a design description's bench, for traced runs.")
parser.add_argument("design")
parser.add_argument("what", choices=["files", "runs", "top"])
parser.add_argument("module", nargs="?", default=TRACE_MODULE, help="the second top's file")
parser.add_argument("--bench", metavar="CONFIG", help="sign-off configuration whose extra bench is run")
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)
bench = design["bench"]
source = args.design

# Extra bench of a sign-off configuration
if args.bench:
    config, _, top = args.bench.partition(":")
    with open(config, "rb") as handle:
        entries = tomllib.load(handle).get("extra_bench", [])
    if top:
        entries = [entry for entry in entries if entry["top"] == top]
    if len(entries) != 1:
        sys.exit(f"trace_files: {args.bench} names {len(entries)} extra benches, not one")
    bench = entries[0]
    source = config

if args.what == "top":
    print(bench["top"])
    sys.exit(0)

if args.what == "runs":
    runs = [option[len("+test="):] for option in bench["plusargs"] if option.startswith("+test=")]
    if not runs:
        sys.exit(f"trace_files: {source} names no bench run")
    print(" ".join(runs))
    sys.exit(0)

files = []
for path in design["files"] + bench["files"] + [args.module]:
    expanded = os.path.expandvars(path)
    if "$" in expanded or not os.path.isfile(expanded):
        sys.exit(f"trace_files: {path} is missing")
    files.append(expanded)
for folder in bench.get("inc", []):
    files.append(f"+incdir+{folder}")
files.append(f"+define+BENCH_TOP={bench['top']}")
print("\n".join(files))

#!/usr/bin/env python3
# ============================================================================
# extra_bench.py
# Extra benches of a sign-off configuration for netlist runs
# ============================================================================
#
#   extra_bench.py CONFIG tops              the extra benches' tops
#   extra_bench.py CONFIG runs TOP          that bench's runs
#   extra_bench.py CONFIG files TOP BUILD   that bench's own files, without
#                                           the views and kit models, which
#                                           netlist runs take elsewhere

import sys
import tomllib

if len(sys.argv) < 3 or sys.argv[2] not in ("tops", "runs", "files"):
    sys.exit("usage: extra_bench.py CONFIG tops | runs TOP | files TOP BUILD")

with open(sys.argv[1], "rb") as handle:
    benches = tomllib.load(handle).get("extra_bench", [])
if not benches:
    sys.exit(f"extra_bench: {sys.argv[1]} holds no extra bench")

if sys.argv[2] == "tops":
    print(" ".join(bench["top"] for bench in benches))
    sys.exit(0)

chosen = [bench for bench in benches if bench["top"] == sys.argv[3]]
if len(chosen) != 1:
    sys.exit(f"extra_bench: {sys.argv[1]} holds {len(chosen)} extra benches of top {sys.argv[3]}")
bench = chosen[0]

if sys.argv[2] == "runs":
    runs = [option[len("+test="):] for option in bench["plusargs"] if option.startswith("+test=")]
    if not runs:
        sys.exit(f"extra_bench: the bench {sys.argv[3]} names no run")
    print(" ".join(runs))
else:
    build = sys.argv[4]
    files = [path.replace("$build", build) for path in bench["files"]
             if not path.startswith(("views/", "$FLOW_HOME/"))]
    print("\n".join(files))

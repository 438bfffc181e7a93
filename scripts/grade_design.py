#!/usr/bin/env python3
# ============================================================================
# grade_design.py
# Design description of the 1,250 MHz grade
# ============================================================================

import argparse
import filecmp
import json
import os
import sys

parser = argparse.ArgumentParser(
    description="Write the grade's design description from release 1.1's, changing only the clk "
    "period and the files of the modules that the grade changes.")
parser.add_argument("design", help="design description of release 1.1")
parser.add_argument("base", help="source copy of release 1.1")
parser.add_argument("grade", help="source copy of the grade")
parser.add_argument("period", type=float, help="clk period in ns")
parser.add_argument("output")
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)
before = json.dumps(design["bench"], sort_keys=True)


def grade_path(path):
    """The grade's copy of a file of the 1.1 copy, where the two differ."""
    prefix = args.base.rstrip("/") + "/"
    if not path.startswith(prefix):
        return path
    copy = os.path.join(args.grade, path[len(prefix):])
    if not os.path.exists(copy):
        sys.exit(f"grade_design: {copy} is missing from the grade's sources")
    return path if filecmp.cmp(path, copy, shallow=False) else copy


# Changed modules
files = [grade_path(path) for path in design["files"]]
known = {os.path.basename(path) for path in files}
added = sorted(name for name in os.listdir(os.path.join(args.grade, "rtl"))
               if name.endswith(".sv") and name not in known)
package = next((index for index, path in enumerate(files) if path.endswith("_pkg.sv")), -1)
files[package + 1:package + 1] = [os.path.join(args.grade, "rtl", name) for name in added]
design["files"] = files
design["flow"]["sdc"] = [grade_path(path) for path in design["flow"]["sdc"]]

# Core clock
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1:
    sys.exit("grade_design: the design description has not exactly one clk")
clocks[0]["period_ns"] = args.period
clocks[0]["target_ns"] = args.period

if json.dumps(design["bench"], sort_keys=True) != before:
    sys.exit("grade_design: the bench entry changed")

changed = [path for path in files if path.startswith(args.grade)]
print(f"grade_design: clk at {args.period} ns, {len(changed)} changed or added modules: "
      + ", ".join(os.path.basename(path) for path in changed))

with open(args.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")

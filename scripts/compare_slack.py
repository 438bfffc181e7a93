#!/usr/bin/env python3
# ============================================================================
# compare_slack.py
# Slack of two sign-off runs by mode and corner
# ============================================================================

import argparse
import csv
import json
import sys

CHECKS = ("setup", "hold")


def slacks(path):
    with open(path) as handle:
        figures = json.load(handle)["figures"]
    table = {}
    for name, value in figures.items():
        parts = name.split("_")
        if len(parts) == 5 and parts[0] in CHECKS and parts[1] == "slack" and parts[4] == "ns":
            table[(parts[2], parts[3], parts[0])] = value * 1000.0
    if not table:
        sys.exit(f"compare_slack: {path} holds no slack by mode and corner")
    return table


def paths(files):
    rows = []
    for path in files:
        with open(path) as handle:
            for row in csv.reader(handle, delimiter="\t"):
                if len(row) != 8:
                    sys.exit(f"compare_slack: {path}: unreadable line {row}")
                rows.append(row)
    if not rows:
        sys.exit("compare_slack: no path lines")
    return rows


parser = argparse.ArgumentParser(description="Tabulate the slack of a change against its start.")
parser.add_argument("--before", required=True, help="report.json of the start's sign-off run")
parser.add_argument("--after", required=True, help="report.json of the change's sign-off run")
parser.add_argument("--paths", nargs="*", default=[], help="path lines of the touched nets")
parser.add_argument("--report", required=True)
args = parser.parse_args()

before = slacks(args.before)
after = slacks(args.after)
if set(before) != set(after):
    sys.exit("compare_slack: the two runs time different modes and corners")

lines = [f"{'mode':6} {'corner':6} {'check':6} {'before_ps':>10} {'after_ps':>10} {'change_ps':>10}"]
for key in sorted(before):
    mode, corner, check = key
    lines.append(f"{mode:6} {corner:6} {check:6} {before[key]:10.1f} {after[key]:10.1f} {after[key] - before[key]:10.1f}")

if args.paths:
    lines.append("")
    lines.append(f"{'layout':8} {'mode':6} {'corner':6} {'net':10} {'check':6} {'slack_ps':>9}  startpoint -> endpoint")
    for layout, mode, corner, net, check, slack, start, end in paths(args.paths):
        lines.append(f"{layout:8} {mode:6} {corner:6} {net:10} {check:6} {slack:>9}  {start} -> {end}")

with open(args.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))

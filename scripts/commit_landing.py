#!/usr/bin/env python3
# ============================================================================
# commit_landing.py
# Where the bench's core commands land in their sweeps, run by run
# ============================================================================
#
# Reads the commit probe files (tests/trace/commit_probe.sv) of every bench
# run of the configurations given, and writes a table: for each run, the
# core commands that the core took before its first sweep ("early"), those
# taken in a sweep, and the least distance of those to the next sweep start,
# which takes them (interface 6.3), in clk periods. The reference model
# reports a command within 9 periods of that start as a stimulus fault; the
# table shows how far each run keeps from it. A missing, cut or unreadable
# probe file fails the report.

import argparse
import os
import sys


def read(path):
    early, commits = [], []
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words == ["end"]:
                ended = True
            elif len(words) == 3 and words[0] == "early":
                early.append((float(words[1]), words[2]))
            elif len(words) == 6 and words[0] == "commit":
                commits.append((float(words[1]), words[2], int(words[3]), float(words[4]), float(words[5])))
            else:
                raise ValueError(f"{path}:{number}: can't read '{line.rstrip()}'")
    if not ended:
        raise ValueError(f"{path} is cut short")
    return early, commits


def main():
    parser = argparse.ArgumentParser(description="Tabulate where core commands land in their sweeps.")
    parser.add_argument("folders", nargs="+", help="NAME:FOLDER of a configuration at one period, one run a folder")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = ["configuration      run          early  in a sweep  least periods before the next sweep"]
    failed = False
    overall = None
    for entry in args.folders:
        name, folder = entry.split(":", 1)
        runs = sorted(run for run in os.listdir(folder) if os.path.isdir(os.path.join(folder, run))) \
            if os.path.isdir(folder) else []
        if not runs:
            lines.append(f"{name:18s} FAIL no runs in {folder}")
            failed = True
        for run in runs:
            path = os.path.join(folder, run, "commit.probe")
            try:
                early, commits = read(path)
            except (OSError, ValueError) as error:
                lines.append(f"{name:18s} {run:12s} FAIL {error}")
                failed = True
                continue
            if commits:
                before = min(c[4] for c in commits)
                overall = before if overall is None else min(overall, before)
                lines.append(f"{name:18s} {run:12s} {len(early):5d}  {len(commits):10d}  {before:8.1f}")
            else:
                lines.append(f"{name:18s} {run:12s} {len(early):5d}  {0:10d}  {'-':>8s}")
    lines.append("")
    lines.append(f"least distance of a taken command to the next sweep start: "
                 f"{'-' if overall is None else f'{overall:.1f}'} clk periods (the model's bound: 9)")
    lines.append(f"commit_landing: {'FAIL' if failed else 'PASS'}")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

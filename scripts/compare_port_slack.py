#!/usr/bin/env python3
# ============================================================================
# compare_port_slack.py
# Port-group slack of hand-off constraints against sign-off
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

TOLERANCE_PS = 1.0

# Port groups, each with the side of the path where its ports stand
GROUPS = (
    ("west", "start", re.compile(r"^(arr|dep)_")),
    ("east", "end", re.compile(r"^(mark|pfc)_")),
    ("apb in", "start", re.compile(r"^apb_")),
    ("apb out", "end", re.compile(r"^apb_")),
    ("temp_alarm", "end", re.compile(r"^temp_alarm$")),
    ("scan in", "start", re.compile(r"^scan_in\[")),
    ("scan out", "end", re.compile(r"^scan_out\[")),
    ("resets", "start", re.compile(r"^(rst_n|presetn|sens_rst_n)$")),
)

# Groups that each mode must time, with the checks that each must have
REQUIRED = {
    "func": {
        "west": ("setup", "hold"),
        "east": ("setup", "hold"),
        "apb in": ("setup", "hold"),
        "apb out": ("setup", "hold"),
        "temp_alarm": ("setup", "hold"),
        "resets": ("setup",),
    },
    "shift": {
        "west": ("setup", "hold"),
        "east": ("setup", "hold"),
        "apb in": ("setup", "hold"),
        "apb out": ("setup", "hold"),
        "temp_alarm": ("setup", "hold"),
        "scan in": ("hold",),
        "scan out": ("setup", "hold"),
        "resets": ("setup",),
    },
}

CHECKS = {"max": "setup", "min": "hold"}


class CompareError(Exception):
    pass


def group_of(port, side):
    for name, where, pattern in GROUPS:
        if where == side and pattern.match(port):
            return name
    return None


# Rows are side, role, port flag, slack in ns, endpoint and startpoint. A
# sign-off file has its own first column and other kinds of row, which
# are skipped.
def read_slacks(path, signoff):
    worst = {}
    rows = 0
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise CompareError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, start=1):
        fields = line.split("\t")
        if signoff:
            if fields[0] != "slack":
                continue
            fields = fields[1:]
        if len(fields) != 6 or fields[0] not in CHECKS or fields[2] not in ("0", "1"):
            raise CompareError(f"{path}:{number}: unexpected row {line!r}")
        side, _, is_port, slack, end, start = fields
        try:
            slack_ps = float(slack) * 1000.0
        except ValueError:
            raise CompareError(f"{path}:{number}: slack {slack!r} is no number")
        rows += 1
        if is_port == "1":
            port, where = end, "end"
        elif "/" not in start:
            port, where = start, "start"
        else:
            continue
        group = group_of(port, where)
        if group is None:
            continue
        key = (group, CHECKS[side])
        if key not in worst or slack_ps < worst[key][0]:
            worst[key] = (slack_ps, port)
    if rows == 0:
        raise CompareError(f"{path} holds no slack rows")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True, choices=sorted(REQUIRED))
    parser.add_argument("--signoff", required=True, type=Path)
    parser.add_argument("--handoff", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path)
    args = parser.parse_args()

    try:
        signoff = read_slacks(args.signoff, True)
        handoff = read_slacks(args.handoff, False)
    except CompareError as error:
        print(f"compare_port_slack: {error}", file=sys.stderr)
        return 1

    keys = set(signoff) | set(handoff)
    for group, checks in REQUIRED[args.mode].items():
        keys.update((group, check) for check in checks)
    order = [name for name, _, _ in GROUPS]
    keys = sorted(keys, key=lambda key: (order.index(key[0]), key[1] == "hold"))

    lines = [f"{'group':<12} {'check':<6} {'sign-off ps':>12} {'hand-off ps':>12} {'diff ps':>8}  {'worst port':<18} result"]
    failures = 0
    for group, check in keys:
        reference = signoff.get((group, check))
        measured = handoff.get((group, check))
        if reference is None or measured is None:
            failures += 1
            shown = [f"{value[0]:12.2f}" if value else f"{'missing':>12}" for value in (reference, measured)]
            port = (reference or measured or (0.0, "-"))[1]
            lines.append(f"{group:<12} {check:<6} {shown[0]} {shown[1]} {'':>8}  {port:<18} FAIL")
            continue
        difference = measured[0] - reference[0]
        result = "pass" if abs(difference) <= TOLERANCE_PS else "FAIL"
        failures += result == "FAIL"
        lines.append(f"{group:<12} {check:<6} {reference[0]:12.2f} {measured[0]:12.2f} {difference:8.2f}  {reference[1]:<18} {result}")

    lines.append("")
    lines.append(f"{args.mode}: {len(keys) - failures} passed, {failures} failed, tolerance {TOLERANCE_PS} ps")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

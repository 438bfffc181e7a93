#!/usr/bin/env python3
# ============================================================================
# compare_models.py
# Timing model against flat timing, by port group
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

LIMIT_PS = 2.0

# Port groups of the comparison in each mode, each of which must have
# setup and hold. The scan ports are timed in shift mode alone.
FUNC_GROUPS = (
    ("west in", "input", re.compile(r"^(arr|dep)_")),
    ("apb in", "input", re.compile(r"^apb_")),
    ("east out", "output", re.compile(r"^(mark|pfc)_")),
    ("apb out", "output", re.compile(r"^apb_")),
    ("temp_alarm", "output", re.compile(r"^temp_alarm$")),
)
GROUPS = {
    "func": FUNC_GROUPS,
    "shift": FUNC_GROUPS + (
        ("scan in", "input", re.compile(r"^scan_in\[")),
        ("scan out", "output", re.compile(r"^scan_out\[")),
    ),
}
CHECKS = {"max": "setup", "min": "hold"}
CLOCKS = ("clk", "pclk", "sens_clk")


class CompareError(Exception):
    pass


# A model with more slack than the flat block hides a miss at the top and
# fails. One with less is flagged, and each such flag is explained in the
# run record.
def judge(difference):
    if abs(difference) <= LIMIT_PS:
        return "pass"
    return "FAIL optimistic" if difference > 0 else "flag pessimistic"


# Rows: "port NAME DIRECTION max|min SLACK_PS" and "insertion CLOCK KIND PS"
def read_view(path):
    ports = {}
    insertion = {}
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise CompareError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, start=1):
        fields = line.split("\t")
        try:
            if len(fields) == 5 and fields[0] == "port" and fields[2] in ("input", "output") and fields[3] in CHECKS:
                key = (fields[1], fields[2], CHECKS[fields[3]])
                ports[key] = min(float(fields[4]), ports.get(key, float("inf")))
                continue
            if len(fields) == 4 and fields[0] == "insertion":
                insertion[(fields[1], fields[2])] = float(fields[3])
                continue
        except ValueError:
            pass
        raise CompareError(f"{path}:{number}: unexpected row {line!r}")
    if not ports:
        raise CompareError(f"{path} holds no port slack")
    return ports, insertion


def compare_corner(mode, corner, flat_path, model_path, rows, wide_ports, two_models=False):
    flat_ports, flat_insertion = read_view(flat_path)
    model_ports, model_insertion = read_view(model_path)
    failures = 0

    for group, direction, pattern in GROUPS[mode]:
        for check in ("setup", "hold"):
            keys = [key for key in flat_ports if key[1] == direction and key[2] == check and pattern.match(key[0])]
            if not keys:
                rows.append((corner, group, check, None, None, None, "", "FAIL"))
                failures += 1
                continue
            missing = [key for key in keys if key not in model_ports]
            if missing:
                rows.append((corner, group, check, None, None, None, f"{missing[0][0]} not in model", "FAIL"))
                failures += 1
                continue
            flat_worst = min(flat_ports[key] for key in keys)
            model_worst = min(model_ports[key] for key in keys)
            differences = sorted(((model_ports[key] - flat_ports[key], key[0]) for key in keys), key=lambda item: -abs(item[0]))
            widest = differences[0]
            optimistic = 0
            for difference, port in differences:
                if abs(difference) > LIMIT_PS:
                    wide_ports.append((corner, group, check, port, flat_ports[(port, direction, check)], model_ports[(port, direction, check)], difference))
                    optimistic += difference > 0
            difference = model_worst - flat_worst
            result = judge(difference)
            if optimistic and result == "pass":
                result = f"FAIL optimistic at {optimistic} ports"
            failures += result.startswith("FAIL")
            rows.append((corner, group, check, flat_worst, model_worst, difference, f"{widest[0]:+.2f} {widest[1]}", result))

    # The model gives the earliest and the latest sink, and the flat mean
    # over the registers is listed for the clock that integration balances.
    for clock in CLOCKS:
        for kind in ("earliest", "latest"):
            flat = flat_insertion.get((clock, kind))
            model = model_insertion.get((clock, kind))
            if flat is None or model is None:
                rows.append((corner, f"{clock} insertion", kind, flat, model, None, "", "FAIL"))
                failures += 1
                continue
            difference = model - flat
            result = "pass" if abs(difference) <= LIMIT_PS else "FAIL"
            failures += result != "pass"
            rows.append((corner, f"{clock} insertion", kind, flat, model, difference, "", result))
        mean = flat_insertion.get((clock, "mean"))
        if two_models:
            continue
        if mean is None:
            rows.append((corner, f"{clock} insertion", "mean", None, None, None, "", "FAIL"))
            failures += 1
        else:
            rows.append((corner, f"{clock} insertion", "mean", mean, None, None, "flat only", "info"))
    return failures


def number(value):
    return f"{value:10.2f}" if value is not None else f"{'-':>10}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", choices=sorted(GROUPS), default="func", help="mode of the model and its constraints")
    parser.add_argument("--view", nargs=3, action="append", required=True,
                        metavar=("CORNER", "FLAT", "MODEL"), help="a corner with its flat and model reports")
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--two-models", action="store_true",
                        help="the first report of each view is another model's, which has no flat mean")
    args = parser.parse_args()

    rows = []
    wide_ports = []
    failures = 0
    try:
        for corner, flat, model in args.view:
            failures += compare_corner(args.mode, corner, Path(flat), Path(model), rows, wide_ports, args.two_models)
    except CompareError as error:
        print(f"compare_models: {error}", file=sys.stderr)
        return 1

    model = "model" if args.mode == "func" else f"{args.mode} model"
    lines = [f"Worst slack of each port group under the {model}'s constraints, flat and through the model,",
             "and clock insertion without derates (ps)",
             "",
             f"{'corner':<6} {'group':<20} {'check':<8} {'flat':>10} {'model':>10} {'diff':>8}  {'largest at one port':<28} result"]
    for corner, group, check, flat, model, difference, note, result in rows:
        shown = f"{difference:8.2f}" if difference is not None else f"{'':>8}"
        lines.append(f"{corner:<6} {group:<20} {check:<8} {number(flat)} {number(model)} {shown}  {note:<28} {result}")
    lines.append("")
    lines.append(f"Ports whose own slack differs by more than {LIMIT_PS} ps (model minus flat): {len(wide_ports)}")
    for corner, group, check, port, flat, model, difference in sorted(wide_ports, key=lambda item: (item[6] <= 0, -abs(item[6])))[:20]:
        lines.append(f"  {corner:<4} {group:<12} {check:<6} {port:<18} flat {flat:9.2f}  model {model:9.2f}  diff {difference:+7.2f}  {judge(difference)}")
    judged = sum(1 for row in rows if row[7] != "info")
    flagged = sum(1 for row in rows if row[7].startswith("flag"))
    lines.append("")
    lines.append(f"models: {judged - failures} passed, {failures} failed, {flagged} of the passed flagged, limit {LIMIT_PS} ps")

    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

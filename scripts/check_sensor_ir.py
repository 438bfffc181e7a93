#!/usr/bin/env python3
# ============================================================================
# check_sensor_ir.py
# Static IR drop at the sensor's supply pins
# ============================================================================

import argparse
import csv
import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 1.5
SENSOR = re.compile(r"^u_sensor[./](.*[./])?u_tvsensor$")
RAILS = ("VDD", "VSS")


class MeasureError(Exception):
    pass


def read_run(report_file):
    try:
        report = json.loads(report_file.read_text())
    except (OSError, ValueError) as error:
        raise MeasureError(f"cannot read {report_file}: {error}")
    checks = report.get("checks", {})
    if "ir" not in checks or "power" not in checks:
        raise MeasureError(f"{report_file} holds no power and ir checks")
    for item in checks["power"].get("items", []):
        found = re.search(r"\bcorner (\S+)", item.get("text", ""))
        if found:
            return found.group(1), checks["ir"].get("status", "unknown")
    raise MeasureError(f"{report_file} names no power corner")


def read_supply(log_file):
    try:
        text = log_file.read_text()
    except OSError as error:
        raise MeasureError(f"cannot read {log_file}: {error}")
    found = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V\s*$", text, re.MULTILINE)
    if not found:
        raise MeasureError(f"{log_file} states no supply voltage")
    return float(found.group(1))


# Every row is parsed, so a cut or garbled file fails rather than hiding
# the sensor's nodes.
def sensor_voltages(voltage_file):
    nodes = []
    try:
        with voltage_file.open(newline="") as stream:
            rows = csv.reader(stream)
            header = next(rows, None)
            if header is None or header[:2] != ["Instance", "Terminal"] or header[-1] != "Voltage":
                raise MeasureError(f"{voltage_file}: unexpected header {header}")
            for number, row in enumerate(rows, start=2):
                if len(row) != len(header):
                    raise MeasureError(f"{voltage_file}:{number}: {len(row)} fields, not {len(header)}")
                try:
                    voltage = float(row[-1])
                except ValueError:
                    raise MeasureError(f"{voltage_file}:{number}: voltage '{row[-1]}' is not a number")
                if SENSOR.match(row[0]):
                    nodes.append((row[0], row[1], voltage))
    except OSError as error:
        raise MeasureError(f"cannot read {voltage_file}: {error}")
    if not nodes:
        raise MeasureError(f"{voltage_file} has no node on u_sensor/u_tvsensor")
    return nodes


def measure(signoff_dir):
    corner, ir_status = read_run(signoff_dir / "report.json")
    supply = read_supply(signoff_dir / "ir" / "VDD.log")
    if supply <= 0:
        raise MeasureError(f"supply voltage {supply} V is not positive")

    rows = []
    for rail in RAILS:
        nodes = sensor_voltages(signoff_dir / "ir" / f"{rail}.voltage.csv")
        if rail == "VDD":
            instance, pin, voltage = min(nodes, key=lambda node: node[2])
            drop = supply - voltage
        else:
            instance, pin, voltage = max(nodes, key=lambda node: node[2])
            drop = voltage
        rows.append((rail, f"{instance}/{pin}", len(nodes), voltage, drop, 100 * drop / supply))
    return corner, ir_status, supply, rows


def main():
    parser = argparse.ArgumentParser(description="Static IR drop at the sensor's supply pins")
    parser.add_argument("signoff_dir", type=Path, help="output folder of a sign-off run with power and ir")
    parser.add_argument("--report", type=Path, help="file for the table")
    arguments = parser.parse_args()

    try:
        corner, ir_status, supply, rows = measure(arguments.signoff_dir)
    except MeasureError as error:
        print(f"check_sensor_ir: {error}")
        return 1

    failed = False
    lines = [
        f"Static IR drop at the sensor pins, corner {corner} at {supply:.3f} V, "
        f"sign-off ir check {ir_status}",
        "",
        f"{'rail':<5} {'worst node':<28} {'nodes':>5} {'volts':>9} {'drop mV':>8} {'drop':>7} {'limit':>7}  verdict",
    ]
    for rail, node, count, voltage, drop, percent in rows:
        verdict = "pass" if percent <= LIMIT_PCT else "FAIL"
        failed = failed or verdict != "pass"
        lines.append(f"{rail:<5} {node:<28} {count:>5} {voltage:>9.6f} {1000 * drop:>8.3f} "
                     f"{percent:>6.3f}% {LIMIT_PCT:>6.1f}%  {verdict}")
    lines += [
        "",
        "The figures are estimates: the power behind them counts each register file and",
        "the sensor at the power that the specification states for them.",
    ]

    text = "\n".join(lines)
    print(text)
    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text(text + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

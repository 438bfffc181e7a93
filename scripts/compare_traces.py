#!/usr/bin/env python3
# ============================================================================
# compare_traces.py
# Output traces of two configurations under the same bench runs
# ============================================================================
#
# Each run folder holds the run's trace (tests/trace/output_trace.sv), the
# simulator's log and its exit status. Two traces are equal when every
# output port holds the same value at every rising edge of its clock, and the
# clocks have the same count of edges. A run that is missing, did not
# finish (exit status, no bench verdict, a stop by the bench's watchdog, or a
# trace without its last lines), or a line that can't be read fails the
# comparison, as does a difference.

import argparse
import os
import re
import sys

# Port groups of each clock, in the order of output_trace.sv
GROUPS = {
    "clk": ["mark_valid", "mark_ce", "pfc_valid", "pfc_port", "pfc_class", "pfc_xoff", "scan_out[13:0]"],
    "pclk": ["apb_prdata", "apb_pready", "apb_pslverr", "scan_out[14]"],
    "sens_clk": ["temp_alarm", "scan_out[15]"],
}

CHANGE = re.compile(r"^(clk|pclk|sens_clk) (\d+) (\d+) ([0-9a-fxz_]+)$")
EDGES = re.compile(r"^edges clk (\d+) pclk (\d+) sens_clk (\d+)$")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)$")
WATCHDOG = re.compile(r"^watchdog: ")


class Unreadable(Exception):
    pass


def read_run(folder, run):
    """The trace of one run: changes by clock, edge counts, bench verdict."""
    where = os.path.join(folder, run)
    status_file = os.path.join(where, "status")
    log_file = os.path.join(where, "sim.log")
    trace_file = os.path.join(where, f"{run}.trace")
    for path in (status_file, log_file, trace_file):
        if not os.path.isfile(path):
            raise Unreadable(f"{path} is missing")
    status = open(status_file).read().strip()
    if status != "0":
        raise Unreadable(f"the simulator ended with status {status or 'unknown'} ({log_file})")
    log = [line.strip() for line in open(log_file)]
    verdicts = [m.group(1) for m in map(VERDICT.match, log) if m]
    if len(verdicts) != 1:
        raise Unreadable(f"{log_file} holds {len(verdicts)} bench verdict lines, not one: the run did not finish")
    # The watchdog also prints a verdict, so its stop is checked apart.
    if any(WATCHDOG.match(line) for line in log):
        raise Unreadable(f"the bench's watchdog stopped the run ({log_file}): the run did not finish")
    changes = {clock: [] for clock in GROUPS}
    edges = None
    ended = False
    with open(trace_file) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if ended:
                raise Unreadable(f"{trace_file}:{number}: a line after the end")
            if line == "end":
                ended = True
                continue
            if edges is not None:
                raise Unreadable(f"{trace_file}:{number}: a line after the edge counts")
            match = CHANGE.match(line)
            if match:
                clock, edge, time, value = match.groups()
                if len(value.split("_")) != len(GROUPS[clock]):
                    raise Unreadable(f"{trace_file}:{number}: {len(GROUPS[clock])} values expected")
                entries = changes[clock]
                if entries and int(edge) <= entries[-1][0]:
                    raise Unreadable(f"{trace_file}:{number}: edge {edge} out of order")
                entries.append((int(edge), int(time), value))
                continue
            match = EDGES.match(line)
            if match:
                edges = dict(zip(GROUPS, map(int, match.groups())))
                continue
            raise Unreadable(f"{trace_file}:{number}: can't read '{line}'")
    if not ended or edges is None:
        raise Unreadable(f"{trace_file} is cut short: no edge counts and end line")
    for clock, entries in changes.items():
        if edges[clock] == 0 or not entries or entries[0][0] != 1 or entries[-1][0] > edges[clock]:
            raise Unreadable(f"{trace_file}: the {clock} changes don't match its {edges[clock]} edges")
    return changes, edges, verdicts[0]


def value_at(entries, edge):
    """Value and time of the last change at or before an edge."""
    low, high = 0, len(entries)
    while low < high:
        middle = (low + high) // 2
        if entries[middle][0] <= edge:
            low = middle + 1
        else:
            high = middle
    return entries[low - 1]


def first_difference(clock, a, b):
    """The first edge at which two change lists give different values."""
    for edge in sorted({entry[0] for entry in a} | {entry[0] for entry in b}):
        _, time_a, value_a = value_at(a, edge)
        _, time_b, value_b = value_at(b, edge)
        if value_a != value_b:
            ports = [f"{name} {x} against {y}"
                     for name, x, y in zip(GROUPS[clock], value_a.split("_"), value_b.split("_")) if x != y]
            time = max(entry[1] for entry in (a + b) if entry[0] == edge)
            return f"{clock} edge {edge} ({time / 1000.0:.3f} ns): " + ", ".join(ports)
    return None


def main():
    parser = argparse.ArgumentParser(description="Compare the output traces of two configurations, run by run.")
    parser.add_argument("reference", help="folder of the reference's runs")
    parser.add_argument("other", help="folder of the other configuration's runs")
    parser.add_argument("--runs", nargs="+", required=True, help="bench runs to compare")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = [f"reference {args.reference}", f"compared  {args.other}", ""]
    failed = 0
    for run in args.runs:
        try:
            ref_changes, ref_edges, ref_verdict = read_run(args.reference, run)
            other_changes, other_edges, other_verdict = read_run(args.other, run)
        except Unreadable as error:
            lines.append(f"{run:12s} FAIL  {error}")
            failed += 1
            continue
        counts = ", ".join(f"{clock} {ref_edges[clock]}" for clock in GROUPS)
        verdicts = f"bench {ref_verdict}/{other_verdict}"
        if ref_edges != other_edges:
            other_counts = ", ".join(f"{clock} {other_edges[clock]}" for clock in GROUPS)
            lines.append(f"{run:12s} FAIL  edge counts {counts} against {other_counts}; {verdicts}")
            failed += 1
            continue
        differences = [d for d in (first_difference(clock, ref_changes[clock], other_changes[clock])
                                   for clock in GROUPS) if d]
        if differences:
            lines.append(f"{run:12s} FAIL  first difference at " + "; ".join(differences) + f"; {verdicts}")
            failed += 1
        else:
            changes = sum(len(entries) for entries in ref_changes.values())
            lines.append(f"{run:12s} equal edges {counts}; {changes} changes; {verdicts}")
    lines.append("")
    lines.append(f"trace_compare: {len(args.runs) - failed} of {len(args.runs)} runs equal")
    lines.append(f"trace_compare: {'FAIL' if failed or not args.runs else 'PASS'}")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failed or not args.runs else 0


if __name__ == "__main__":
    sys.exit(main())

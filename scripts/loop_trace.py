#!/usr/bin/env python3
# ============================================================================
# loop_trace.py
# The closed-loop run's settle figure, traced at two periods
# ============================================================================
#
# Reads the probe files of the bench's run loop (tests/trace/loop_probe.sv)
# and their simulator logs: a reference run and one or more others. For each
# it gives the end of the last COMMAND write before the loop (time in ns and
# clk edge), the sweep at which the loop's sender starts, and the figure.
# Then, against the reference:
#
# - the marker's random byte at every clk edge that both runs decide a mark
#   at: equal edges must give equal bytes, or the generator does not follow
#   the edge count from reset alone, and the check fails;
# - the loop's sweeps counted from its start: sent bytes, departures
#   counted, marks and depth, and the first loop sweep at which the marks
#   differ, with the draws of that sweep in both runs.
#
# The check fails where a run's figure is missing or differs from the one
# recomputed from its depths, where a probe file is cut short, where the
# generator check fails, or where a run named with --same has a figure other
# than the reference's.

import argparse
import re
import sys

LOOP_DREF = 65536
LOOP_BAND = 16384
LOOP_FIRST = 40
SWEEP = 171


class Unreadable(Exception):
    pass


def read_probe(label):
    name, probe_file, log_file = label.split(":")
    run = {"name": name, "releases": [], "draws": {}, "sweeps": {}}
    ended = False
    with open(probe_file) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "draw" and len(words) == 5:
                edge, byte, probability, ce = map(int, words[1:])
                run["draws"][edge] = (byte, probability, ce)
            elif words[0] == "release" and len(words) == 4:
                run["releases"].append((float(words[1]), int(words[2]), words[3]))
            elif words[0] == "sweep" and len(words) == 6:
                n, depth, sent, counted, marks = map(int, words[1:])
                run["sweeps"][n] = (depth, sent, counted, marks)
            elif words[0] == "loop" and len(words) == 7:
                run["s0"], run["start"], run["stop"] = int(words[2]), int(words[4]), int(words[6])
            elif words == ["end"]:
                ended = True
            else:
                raise Unreadable(f"{probe_file}:{number}: can't read '{line.rstrip()}'")
    if not ended or "start" not in run or not run["sweeps"] or not run["releases"]:
        raise Unreadable(f"{probe_file} is cut short or holds no loop")
    figures = []
    verdicts = []
    with open(log_file) as handle:
        for line in handle:
            match = re.match(r"^FIGURE loop_settle_sweeps (-?\d+)$", line.strip())
            if match:
                figures.append(int(match.group(1)))
            match = re.match(r"^BENCH (PASS|FAIL)$", line.strip())
            if match:
                verdicts.append(match.group(1))
    if len(figures) != 1 or len(verdicts) != 1:
        raise Unreadable(f"{log_file} holds {len(figures)} figure and {len(verdicts)} verdict lines, not one each")
    run["figure"] = figures[0]
    run["verdict"] = verdicts[0]
    # The bench's settle_sweeps, from the depths
    settled = -1
    for n in sorted(run["sweeps"]):
        if n < run["start"]:
            continue
        error = run["sweeps"][n][0] - LOOP_DREF
        if error > LOOP_BAND or error < -LOOP_BAND:
            settled = -1
        elif settled < 0:
            settled = n
    run["recomputed"] = -1 if settled < 0 else settled - run["start"]
    return run


def loop_sweeps(run):
    return {n - run["start"]: run["sweeps"][n] for n in run["sweeps"] if n >= run["start"]}


def loop_draws(run, j):
    """Draws counted by the sender in loop sweep j: departures sampled at an
    offset of LOOP_FIRST or more into the sweep, whose mark decision comes
    three edges later in the probe's count."""
    first = run["s0"] - 1 + (run["start"] + j) * SWEEP
    return [(edge, *run["draws"][edge]) for edge in range(first + LOOP_FIRST + 3, first + SWEEP + 3)
            if edge in run["draws"]]


def check_draws(run):
    """Loop sweeps whose draws don't give the sender's counts and marks."""
    wrong = []
    for j, (_, _, counted, marks) in loop_sweeps(run).items():
        if counted == 0:
            continue
        draws = loop_draws(run, j)
        if len(draws) != counted or sum(d[3] for d in draws) != marks:
            wrong.append(j)
    return wrong


def main():
    parser = argparse.ArgumentParser(description="Trace the closed-loop figure of the bench's run loop.")
    parser.add_argument("reference", help="NAME:PROBE:LOG of the reference run")
    parser.add_argument("others", nargs="+", help="NAME:PROBE:LOG of each other run")
    parser.add_argument("--same", action="append", default=[], help="a run that must give the reference's figure")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failed = []
    try:
        reference = read_probe(args.reference)
        others = [read_probe(label) for label in args.others]
    except (Unreadable, OSError, ValueError) as error:
        print(f"loop_trace: FAIL {error}")
        with open(args.report, "w") as handle:
            handle.write(f"loop_trace: FAIL {error}\n")
        return 1

    lines.append("Run               last COMMAND write       loop start   figure  recomputed  bench")
    for run in [reference] + others:
        time, edge, data = run["releases"][-1]
        start_edge = run["s0"] - 1 + run["start"] * SWEEP
        lines.append(f"{run['name']:16s}  {time:9.3f} ns, edge {edge:5d}   sweep {run['start']:2d} "
                     f"(edge {start_edge:5d})  {run['figure']:4d}  {run['recomputed']:6d}      {run['verdict']}")
        if run["figure"] != run["recomputed"]:
            failed.append(f"{run['name']}: figure {run['figure']} against {run['recomputed']} from its depths")
        wrong = check_draws(run)
        if wrong:
            failed.append(f"{run['name']}: the draws don't give the sender's marks in loop sweeps {wrong[:5]}")
    lines.append("")
    lines.append("In every run, the marker's draws in each loop sweep give the sender's count of departures")
    lines.append("and marks, sweep by sweep, unless listed below as a failure.")
    lines.append("")

    for other in others:
        lines.append(f"{other['name']} against {reference['name']}")
        common = sorted(set(reference["draws"]) & set(other["draws"]))
        unequal = [edge for edge in common if reference["draws"][edge][0] != other["draws"][edge][0]]
        lines.append(f"  marker 0 draws at the same clk edge: {len(common)} edges in both runs, "
                     f"{len(common) - len(unequal)} with the same random byte")
        if not common or unequal:
            failed.append(f"{other['name']}: the random byte differs at {len(unequal)} of {len(common)} common edges")
        shift = (other["s0"] - 1 + other["start"] * SWEEP) - (reference["s0"] - 1 + reference["start"] * SWEEP)
        ref_loop = loop_sweeps(reference)
        other_loop = loop_sweeps(other)
        common_sweeps = sorted(set(ref_loop) & set(other_loop))
        parted = next((j for j in common_sweeps if ref_loop[j][2:] != other_loop[j][2:]), None)
        if shift == 0:
            lines.append("  the loop starts at the same clk edge")
        else:
            lines.append(f"  the loop starts {shift} clk edges later ({shift / SWEEP:.2f} sweeps), so each loop "
                         f"sweep meets the draws of other clk edges")
        if parted is None:
            same = all(ref_loop[j] == other_loop[j] for j in common_sweeps)
            lines.append(f"  loop sweeps 0 to {common_sweeps[-1]}: marks never part; sent bytes, counts, marks "
                         f"and depth {'equal' if same else 'NOT equal'} in every sweep")
            lines.append("")
            continue
        same_before = all(ref_loop[j] == other_loop[j] for j in range(parted))
        lines.append(f"  loop sweeps 0 to {parted - 1} are {'equal' if same_before else 'NOT equal'} in sent "
                     f"bytes, counts, marks and depth; the marks part at loop sweep {parted}")
        lines.append("  loop sweep   sent (ref / other)    marks of counted (ref / other)    depth (ref / other)")
        for j in common_sweeps:
            if parted - 1 <= j <= parted + 3 or j in (reference["figure"], other["figure"]):
                a, b = ref_loop[j], other_loop[j]
                lines.append(f"  {j:10d}   {a[1]:8d} / {b[1]:8d}   {a[3]:4d} of {a[2]:4d} / {b[3]:4d} of {b[2]:4d}"
                             f"          {a[0]:8d} / {b[0]:8d}")
        a_draws = loop_draws(reference, parted)
        b_draws = loop_draws(other, parted)
        a_prob = sorted({d[2] for d in a_draws})
        b_prob = sorted({d[2] for d in b_draws})
        lines.append(f"  at loop sweep {parted}: probability {a_prob} / {b_prob}, "
                     f"{sum(d[3] for d in a_draws)} / {sum(d[3] for d in b_draws)} random bytes under it")
        lines.append("  first draws (edge:byte) ref:   " + " ".join(f"{d[0]}:{d[1]}" for d in a_draws[:8]))
        lines.append("  first draws (edge:byte) other: " + " ".join(f"{d[0]}:{d[1]}" for d in b_draws[:8]))
        lines.append("")

    for name in args.same:
        run = next((r for r in others if r["name"] == name), None)
        if run is None:
            failed.append(f"{name}: no such run")
        elif run["figure"] != reference["figure"]:
            failed.append(f"{name}: figure {run['figure']} against the reference's {reference['figure']}")
    for failure in failed:
        lines.append(f"FAIL {failure}")
    lines.append(f"loop_trace: {'FAIL' if failed else 'PASS'}")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

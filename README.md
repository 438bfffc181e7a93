# Krosnova-CNM

Krosnova-CNM is the congestion-notification and fair-share egress monitor of
one egress pipeline of a 25.6 Tb/s lossless switch. Every cycle it counts four
arrival and two departure records into per-queue counters for 512 queues,
sweeps the queues three at a time through a proportional-integral fair-rate
update, marks departing packets with CE at the resulting probability exactly
four cycles after their record, and issues PFC XOFF and XON events. It is one
flat hardened block, `krosnova_cnm`, in ASAP7 at 1.0625 GHz, with 18
register-file macros and a thermal and voltage sensor at its centre.

![Routed layout of release 1.0, runs 6 and 7](runs/layout.png)

## 1 Releases

The releases are listed below, with runs numbered as in
[runs/runs.rst](runs/runs.rst). [doc/releases.rst](doc/releases.rst) gives
what each release changes, its figures and its open items.

| Release | What it is | Commit | Sign-off run | Verdict |
|---|---|---|---|---|
| 1.0 | `krosnova_cnm` at 1.0625 GHz (941 ps) | e7d548a | 7 | SIGNOFF PASS |
| 1.1 | Functional ECO on 1.0's layout: alarm hysteresis, scan outputs gated by `scan_en` | 83df9e7 | 9 | SIGNOFF PASS |
| 1.2 | The 1,250 MHz grade `krosnova_cnm_1250` (800 ps) | a0743b8 | 23, 24 | SIGNOFF PASS |
| 1.3 | Metal-only ECO on 1.1's layout that fixes fault F1 (`CORE_READY` lag) | 637b89e, with the check order of ebdd814 | 27, 30 | SIGNOFF PASS |
| 1.4 | The grade with area and power recovered in the same slot | b33d07f | 38, 40, 41 | SIGNOFF PASS |

Runs 7, 24, 30 and 41 also passed the release bars (`--release`). Run 40,
`make signoff THREADS=4` on a clean checkout of b33d07f, signed off 1.0,
1.1, 1.3 and 1.4 together, with every own check passing on its first run
and the layouts of 1.0, 1.1 and 1.3 equal to run 27's byte for byte.
Release 1.2 is rebuilt from a checkout of a0743b8.

## 2 Targets and results

The main limits are listed below against the current release of each
product, with the run of each figure in parentheses. Release 1.3 keeps every
cell, the placement and the clock tree of 1.1, and its checks of the figures
marked 1.1 passed in runs 26 and 27 with no new figures recorded. Release
1.2's figures stand beside 1.4's in [doc/releases.rst](doc/releases.rst),
section 5.

| Target | Limit | 1.3, `krosnova_cnm-eco2`, 941 ps | 1.4, `krosnova_cnm_1250`, 800 ps |
|---|---|---|---|
| Setup slack at SS, 0.63 V, 100 C, 5% OCV | >= 0 | +29.5 ps (25, 27) | +24.3 ps (38) |
| Hold slack at FF | >= 0 | +6.1 ps (25, 27) | +11.1 ps (38) |
| Start utilization | 50% | 50.36% (1.0, run 6) | 50.04% (35) |
| Standard cells | about 50,000 | 51,598 (25) | 49,491 (38) |
| SLVT share | at most 35% | 3.78% (1.1, run 8) | 4.54% (38) |
| Power at TT on the workload (estimate) | reported | 67.0 mW (25) | 69.67 mW (38), 1.2: 76.41 mW |
| Static IR drop, VDD and VSS (estimate) | at most 3% | 0.93%, 0.87% (1.1, run 8) | 1.22%, 1.21% (38) |
| IR drop at the sensor pins (estimate) | at most 1.5% | 0.083%, 0.036% (1.1, run 8) | 0.087%, 0.038% (38) |
| Clock skew and insertion at SS | 40 ps, 300 ps | 25.5 ps, 256.8 ps (1.1, run 8) | 29.0 ps, 273.2 ps (38) |
| Mark latency and its spread | at most 4 cycles, 0 | 4, 0 (25) | 4, 0 (38) |
| Testbench, equivalence with the RTL | 12 runs pass, proved | 12 of 12 and `ready_lag`, proved (25 to 27) | 12 of 12 and the grade's 5, proved (38); traces equal to 1.3 in 18 of 18 runs (37) |
| Sign-off | SIGNOFF PASS | 30 passed (27), release bars (30) | 28 passed, goals 8 of 8 (38) |

IR and power rest on the stated register-file and sensor power, and
register-file timing on their typical-only view, so these are estimates.
[doc/releases.rst](doc/releases.rst) gives the full tables (sections 3.5, 4.2 and 5.2).

## 3 Open items

The open items are listed below, the first two being the rows of
`signoff/pending`. [doc/releases.rst](doc/releases.rst) lists them by release.

- The sign-off's bench and gate-level checks take at most twelve runs (a
  fault of the tool), so release 1.3's `ready_lag` counts there for coverage
  and mutants alone, and `make ready_lag` stands in for its netlist runs.
- Neither sign-off proof judges the clock and reset of
  `u_sync.u_core_status.dst_data[32]`, which release 1.3 leaves without a
  functional load (a fault of the tool). `make eco2_equiv` and the scan
  shift check cover it.
- Releases 1.0 and 1.1 keep fault F1 (a chip can take 1.3 in place of 1.1).
  Hold at FF is thin in 1.3 (+6.1 ps), three mutants survive in every
  configuration (two in 1.4), and no view has been read in a chip.
- Release 1.4's static IR drop rose to 1.22% (of 3%) from 1.2's 0.88%, at
  the same place in the core. Its cause was not traced.

## 4 Building and sign-off

The design builds from this checkout. The design tools, their versions and
the step that each runs are listed in [tools/README.rst](tools/README.rst).
The build also needs `make`, `python3`, `tclsh`, `sha256sum` and the
sign-off command `signoff`, whose verdict SIGNOFF PASS alone counts as
signed off. `build/` can be made a link beforehand to keep runs elsewhere.

A release is signed off by `make signoff THREADS=4` on a clean checkout. It
builds every release of the tree to GDS. `make release_signoff` runs the
sign-offs of 1.0, 1.1 and 1.3 side by side, and the grade's runs beside
them, each with its hand-off and the project's own checks. It then checks the grade's abstract
against 1.0's, and 1.3's timing models and slack against 1.1's. `signoff run
CONFIG --release` on that build applies the release bars. The layout repeats
exactly only at a fixed thread count, so releases use THREADS=4 and the
grade is pinned at 4 in the Makefile. The run takes most of a machine of 16
cores (2 h 11 min in run 27).

`.ci/run` checks that these commands are installed and runs `make ci` within
170 min (14 min 9 s in run 32). It runs the lock, design and bench checks of
1.0, 1.1 and 1.3, the grade's bench with coverage and mutants, and the
grade's flow through placement with the early sign-off, the equivalence
proof and the floorplan, utilization, scan and four-state checks with their
failing cases. `make ci_traces` adds the trace comparisons, loop trace,
commit landing, `reset_hold_case` and `ready_lag_case`. Only `make signoff`
builds the frozen layouts of 1.0, 1.1 and 1.3 past the pin stage, runs
their coverage and mutants and every whole sign-off with its own checks,
and writes the hand-off views.

The targets and configuration of each release are listed below.

| Release | Built from | Sign-off configuration | Sign-off | Hand-off |
|---|---|---|---|---|
| 1.0 | this tree | `signoff/krosnova_cnm.toml` | `make level_signoff` | `make handoff` |
| 1.1 | this tree | `signoff/krosnova_cnm_eco1.toml` | `make eco1_signoff` | `make eco1_handoff` |
| 1.2 | a checkout of a0743b8 | `signoff/krosnova_cnm_1250.toml` | `make grade_signoff` | `make grade_handoff` |
| 1.4 | this tree | `signoff/krosnova_cnm_1250.toml` | `make grade_signoff` | `make grade_handoff` |
| 1.3 | this tree | `signoff/krosnova_cnm_eco2.toml` | `make eco2_signoff` | `make eco2_handoff` |

## 5 Documents

- [doc/interface.rst](doc/interface.rst): ports, registers and timing, to the cycle, with the changes of each release
- [doc/plan.rst](doc/plan.rst): the design plan with floorplan, clocking, the derivation of sizes and margins, and the grade
- [doc/pi_stability.py](doc/pi_stability.py): the stable gain range and settling of the fair-rate loop
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them
- [doc/integration.rst](doc/integration.rst): notes for chip integration, with the grade and release 1.3
- [doc/releases.rst](doc/releases.rst): each release with its changes, figures, make targets and open items
- [runs/runs.rst](runs/runs.rst): the run table, with a paragraph on each run
- [runs/signoff.csv](runs/signoff.csv): the sign-off figures of each configuration, against which the record check compares
- [runs/trial_synthesis.rst](runs/trial_synthesis.rst): run 1, trial synthesis and placement at two and three rate lanes
- [runs/mutants.rst](runs/mutants.rst): run 2, the first mutant run, and the surviving mutants
- [runs/first_signoff.rst](runs/first_signoff.rst): runs 3 and 4, the first pass to GDS and the sign-off
- [runs/closure.rst](runs/closure.rst): runs 6 and 7, fault C3, hold, worst paths and exceptions
- [runs/handoff.rst](runs/handoff.rst): the hand-off views checked against sign-off
- [runs/release.rst](runs/release.rst): run 7, release 1.0
- [runs/eco1.rst](runs/eco1.rst): runs 8 and 9, release 1.1
- [runs/eco1_handoff.rst](runs/eco1_handoff.rst): the hand-off views of release 1.1
- [runs/grade.rst](runs/grade.rst): runs 10 to 24, the 1,250 MHz grade
- [runs/grade_area.rst](runs/grade_area.rst): runs 33 to 42, release 1.4, the grade's area and power recovery
- [runs/reset_hold.rst](runs/reset_hold.rst): run 19, the commit window in the bench's run `reset_hold`
- [runs/eco2.rst](runs/eco2.rst): runs 25 to 31, release 1.3
- [runs/reports](runs/reports): report excerpts of runs 6 and 8, of the grade (`grade_*`) from run 18, which run 23 wrote again line for line, of the traces and the commit landing from run 21, and of release 1.3 (`eco2_*`) from run 26

# Krosnova-CNM

Krosnova-CNM is the congestion-notification and fair-share egress monitor of
one egress pipeline of a 25.6 Tb/s lossless switch. Every cycle it counts four
arrival and two departure records into per-queue counters for 512 queues,
sweeps the queues three at a time through a proportional-integral fair-rate
update, marks departing packets with CE at the resulting probability exactly
four cycles after their record, and issues PFC XOFF and XON events. It is one
flat hardened block, `krosnova_cnm`, in ASAP7 at 1.0625 GHz, with 18
register-file macros and a thermal and voltage sensor at its centre. A
1,250 MHz grade, `krosnova_cnm_1250`, fits the same slot.

![Routed layout of release 1.7, run 57](runs/r17_layout.png)

## 1 Releases

The releases are listed below, with runs numbered as in
[runs/runs.rst](runs/runs.rst). [doc/releases.rst](doc/releases.rst) gives
what each release changes, its figures and its open items.

| Release | What it is | Commit | Sign-off run | `signoff` verdict |
|---|---|---|---|---|
| 1.0 | `krosnova_cnm` at 1.0625 GHz (941 ps) | e7d548a | 7 | SIGNOFF PASS |
| 1.1 | Functional ECO on 1.0's layout: alarm hysteresis, scan outputs gated by `scan_en` | 83df9e7 | 9 | SIGNOFF PASS |
| 1.2 | The 1,250 MHz grade `krosnova_cnm_1250` (800 ps) | a0743b8 | 23, 24 | SIGNOFF PASS |
| 1.3 | Metal-only ECO on 1.1's layout that fixes fault F1 (`CORE_READY` lag) | 637b89e, with the check order of ebdd814 | 27, 30 | SIGNOFF PASS |
| 1.4 | The grade with area and power recovered in the same slot | b33d07f | 38, 40, 41 | SIGNOFF PASS |
| 1.5 | New layout of 1.3's function with the crossing faults mended | 40b2f1f | 50, 55 | SIGNOFF PASS |
| 1.6 | The grade of 1.4 with the crossing faults mended | 40b2f1f | 52, 56 | SIGNOFF PASS |
| 1.7 | 1.5 with a `RELEASE` met by an APB reset mended, new layout with enable buffers at the scan output gates | 4c1975a | 73, 78, 76 | SIGNOFF PASS |
| 1.8 | 1.6 with the same mend, new layout | 339fc36 | 60, 66, 68 | SIGNOFF PASS |

The last column is the verdict of the `signoff` command alone. No release
is signed off as the requirements define it, because rows of
`signoff/pending` stand for each: the outline aspect (`outline_aspect`)
for every release, which all keep release 1.0's die, the extra benches'
gate-level runs (`extra_bench_runs`, a fault of the tool) for releases 1.5
to 1.8, and two rows of the tool for release 1.3. Section 3 gives each.

Releases 1.7 and 1.8 are the current ones. `signoff` gave SIGNOFF PASS for
release 1.7 in run 73 at commit 4c1975a and for release 1.8 in run 60 at
commit 339fc36, and every own check of both passed in the same runs.
Release 1.7's final layout is that of run 57 with stage
`13_scan_out_enable`, which gives each of the 16 scan output gates an
enable buffer of its own (run 72), so that its hand-off models are within
2.0 ps of flat timing at every port. Both are built by the configurations
and make targets of 1.5 and 1.6. CI passed on commit a075b36 (run 75,
13 min 57 s). The release bars (`signoff run CONFIG --release`) passed on
the builds of runs 73 and 60 (runs 78 and 66, 29 passed each, record
checks included). `make signoff THREADS=4` on a clean checkout of a075b36
(run 76) rebuilt both releases, their final DEFs equal to runs 72 and 57
byte for byte, gave SIGNOFF PASS for both with record checks 19 of 19, and
passed every own check of both, with exit status 0.
Releases 1.0 to 1.6 keep their sign-off runs above.
Releases 1.0, 1.1 and 1.3 were rebuilt and given SIGNOFF PASS by `make
signoff` at commit b33d07f (run 40), and their ECO scripts and patches
stay in this tree outside `make signoff` and CI (`make release_signoff`). Releases 1.2,
1.4, 1.5 and 1.6 are rebuilt from checkouts of a0743b8, b33d07f and
32ccede.

## 2 Targets and results

The main limits are listed below against the current release of each
product, with the run of each figure in parentheses. Releases 1.5 and 1.6
stand beside them in [doc/releases.rst](doc/releases.rst), section 7.

| Target | Limit | 1.7, `krosnova_cnm-r15`, 941 ps | 1.8, `krosnova_cnm_1250`, 800 ps |
|---|---|---|---|
| Setup slack at SS, 0.63 V, 100 C, 5% OCV | >= 0 | +39.0 ps (73) | +25.4 ps (60) |
| Hold slack at FF | >= 0 | +2.9 ps (73) | +7.3 ps (60) |
| Start utilization | 50% | 50.36% (73) | 49.91% (60) |
| Outline | 1.5 times wider than tall | die 1.483, missed and listed (core 1.500) | die 1.483, missed and listed |
| Standard cells | about 50,000 | 51,523 (73) | 49,497 (60) |
| SLVT share | at most 35% | 3.64% (73) | 5.82% (60) |
| Power at TT on the workload (estimate) | reported | 66.78 mW (73) | 69.91 mW (60), goal <= 76.41 |
| Static IR drop, VDD and VSS (estimate) | at most 3% | 1.00%, 0.97% (73) | 1.10%, 1.08% (60) |
| IR drop at the sensor pins (estimate) | at most 1.5% | 0.084%, 0.036% (73) | 0.087%, 0.038% (60) |
| Clock skew and insertion at SS | 40 ps, 300 ps | 31.9 ps, 266.4 ps (73) | 35.4 ps, 258.7 ps (60) |
| Mark latency and its spread | at most 4 cycles, 0 | 4, 0 (73) | 4, 0 (60) |
| Testbench, equivalence with the RTL | 12 runs pass, proved | 12 of 12, `ready_lag` and 5 crossing runs, proved (73, 74) | 12 of 12, the grade's 5 and 5 crossing runs, proved (60, 63) |
| Hand-off models within 2.0 ps of flat timing | every port | 108 of 108 (72) | 108 of 108 (60) |
| `signoff` verdict | SIGNOFF PASS | 28 passed (73) | 28 passed, goals 8 of 8 (60) |

IR and power rest on the stated register-file and sensor power, and
register-file timing on their typical-only view, so these are estimates.

## 3 Open items

The open items are listed below. The first two hold the rows of
`signoff/pending`, so neither current release is signed off by the
requirements' definition. [doc/releases.rst](doc/releases.rst) lists them
by release.

- The die is 192.24 x 129.60 um, 1.483 times wider than tall, against the
  outline's 1.5 (the core is 1.500). The die area is frozen for the slot,
  so the floorplan check reports the aspect as a listed miss
  (`outline_aspect`).
- The sign-off's bench and gate-level checks take at most twelve runs (a
  fault of the tool, tried again in runs 62 and 77), so the extra benches of 1.7
  and 1.8 (`ready_lag`, the five crossing runs and the grade's five) count
  there for coverage and mutants alone, and `make extra_gates` runs them
  on each final netlist (`extra_bench_runs`). Release 1.3 keeps the same
  row (`eco2_ready_lag_runs`) and its unloaded register
  (`eco2_unloaded_register`), tried again in runs 48, 62 and 69.
- Release 1.7 holds +2.9 ps at FF at the west input `arr_queue[19]` in
  shift mode, where 1.5 held +7.6 ps.
- A core reset shorter than a `pclk` period that meets a `SWEEP_COUNT`
  snapshot in flight can let the APB side capture a mixed count, readable
  until the snapshot of `S0` lands (design review 6, C6). No run reaches it.
- Three mutants survive in 1.7 and two in 1.8, those of every release, none
  in changed logic.
- Releases 1.0 and 1.1 keep fault F1, releases 1.0 to 1.4 the crossing
  faults C1 to C4, and releases 1.0 to 1.6 fault C7 (a `RELEASE` met by an
  APB reset is lost). No view has been read in a chip.

## 4 Building and sign-off

The design builds from this checkout. The design tools, their versions and
the step that each runs are listed in [tools/README.rst](tools/README.rst).
The build also needs `make`, `python3`, `tclsh`, `sha256sum` and the
sign-off command `signoff`. Its verdict SIGNOFF PASS is needed for sign-off,
which also needs every own check to pass and no row left in
`signoff/pending`. `build/` can be made a link beforehand to keep runs elsewhere.

The sign-off runs of the current releases are made by `make signoff
THREADS=4` on a clean checkout. It builds release 1.0's floorplan, layout and hand-off views,
whose abstract and pin order both releases must keep, and the layouts of
releases 1.7 and 1.8 side by side (1.7's through stage
`13_scan_out_enable`), each with its sign-off, hand-off views
and the project's own checks, then the frozen-abstract checks and `make
extra_gates`. `signoff run CONFIG --release` on that build applies the
release bars. The layout repeats exactly only at a fixed thread count, so
both releases are pinned at 4 threads in the Makefile.

`.ci/run` checks that these commands are installed and runs `make ci`
within 170 min. It runs the lock, design and bench checks of 1.7 and 1.8
with coverage and mutants, their flows through placement with the early
sign-off, the equivalence proof and the floorplan, utilization, scan and
four-state checks with their failing cases, and `make ci_traces`: the
trace comparisons, loop trace, commit landing, `reset_hold_case`,
`ready_lag_case`, `crossing_case` and `release_case`. Only `make signoff` routes the
layouts and runs every whole sign-off with its own checks.

The targets and configuration of each release are listed below.

| Release | Built from | Sign-off configuration | Sign-off | Hand-off |
|---|---|---|---|---|
| 1.7 | this tree | `signoff/krosnova_cnm_r15.toml` | `make r15_signoff` | `make r15_handoff` |
| 1.8 | this tree | `signoff/krosnova_cnm_1250.toml` | `make grade_signoff` | `make grade_handoff` |
| 1.0 | this tree | `signoff/krosnova_cnm.toml` | `make level_signoff` | `make handoff` |
| 1.1 | this tree | `signoff/krosnova_cnm_eco1.toml` | `make eco1_signoff` | `make eco1_handoff` |
| 1.3 | this tree | `signoff/krosnova_cnm_eco2.toml` | `make eco2_signoff` | `make eco2_handoff` |
| 1.2, 1.4, 1.6 | checkouts of a0743b8, b33d07f, 32ccede | `signoff/krosnova_cnm_1250.toml` | `make grade_signoff` | `make grade_handoff` |
| 1.5 | a checkout of 32ccede | `signoff/krosnova_cnm_r15.toml` | `make r15_signoff` | `make r15_handoff` |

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
- [runs/crossing.rst](runs/crossing.rst): runs 43 to 56, releases 1.5 and 1.6, the crossing faults
- [runs/withdrawn_release.rst](runs/withdrawn_release.rst): runs 57 to 69, releases 1.7 and 1.8, a `RELEASE` met by an APB reset
- [runs/scan_out_enable.rst](runs/scan_out_enable.rst): runs 71 to 78, release 1.7's hand-off models at the scan outputs and its stage `13_scan_out_enable`
- [runs/reports](runs/reports): report excerpts of runs 6 and 8, of the grade (`grade_*`) from run 18, which run 23 wrote again line for line, of the traces and the commit landing from run 21, of release 1.3 (`eco2_*`) from run 26, of releases 1.5 and 1.6 (`crossing_*`) from runs 43 to 56, and of releases 1.7 and 1.8 (`withdrawn_*`, `release_case`) from runs 59 to 66, and of release 1.7's final layout (`scan_out_enable_*`) from runs 73 and 78

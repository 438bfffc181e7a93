# Krosnova-CNM

Krosnova-CNM is the congestion-notification and fair-share egress monitor of
one egress pipeline of a 25.6 Tb/s lossless switch. Every cycle it counts four
arrival and two departure records into per-queue counters for 512 queues,
sweeps the queues three at a time through a proportional-integral fair-rate
update, marks departing packets with CE at the resulting probability exactly
four cycles after their record, and issues PFC XOFF and XON events. It is one
flat hardened block, `krosnova_cnm`, in ASAP7 at 1.0625 GHz, with 18
register-file macros and a thermal and voltage sensor at its centre.

![Placed and routed layout](runs/layout.png)

**Status: release 1.3, which fixes fault F1 in the 1,062.5 MHz block by
a metal-only ECO on release 1.1's layout, is signed off, beside releases
1.0, 1.1 and 1.2, which stay signed off and buildable.** Run 27, `make
signoff THREADS=4` on a clean checkout of commit 637b89e, gave SIGNOFF PASS
for `krosnova_cnm`, `krosnova_cnm-eco1`, `krosnova_cnm_1250` and
`krosnova_cnm-eco2`, each with its record check passing, and every own
check of the four passed; two of them, the hand-off cases of 1.1 and 1.3,
passed only when run again in that build (run 31), because run 27 started
them before the model checks whose output they read (commit ebdd814 runs
each release's own checks in order). Run 30, the sign-off's release bars on
`krosnova_cnm-eco2` in run 27's build, ended with SIGNOFF PASS (30 passed).
In release 1.3 `STATUS.CORE_READY` is the synchronized ready flag alone, so
it lags the core by at most three `pclk` periods in every case. The layout
is 1.1's with one gate input moved from one net to another: every cell,
fill and decap included, keeps its master and place, and only the masks
of M2 to M5 and V1 to V4 change (below). Two items of the sign-off stay in
`signoff/pending` with a reason that starts with `tool:`, and the grade's
start utilization stays there as before.

Release 1.2, the 1,250 MHz grade, is signed off beside releases 1.0 and
1.1. The grade
`krosnova_cnm_1250` is the block of release 1.1 with `clk` at 800 ps at SS,
for a second product that takes the same block in the same slot: same
ports, pin order, outline, register files, sensor and function to the cycle
([interface specification, section 8](doc/interface.rst)). Run 23, `make
signoff THREADS=4` on a clean checkout of commit a0743b8, gave SIGNOFF PASS
for `krosnova_cnm`, `krosnova_cnm-eco1` and `krosnova_cnm_1250`, with every
own check of the three passing, so commit a0743b8 is release 1.2; the
grade also passed the sign-off's release bars on that build (run 24).
The grade's sign-off had stayed open after run 18 because the
testbench's `reset_hold` run sent two core commands without the commit
window of the other runs, so that at 800 ps one landed inside the window
in which the sweep that takes it is undefined (fault F2); the bench now
sends them through the window (commit ea57e81, below). The grade's start
utilization of 53.72% against 50% stays in `signoff/pending`.

Release 1.1 is a functional ECO on the routed layout of release 1.0. The
temperature alarm gains a fixed hysteresis of 64 codes, and every
`scan_out` is gated by `scan_en`. Release 1.1 is commit 83df9e7 (run 9, a
clean `make signoff THREADS=4`, SIGNOFF PASS for `krosnova_cnm` and
`krosnova_cnm-eco1`). The 1.0 sources and layout scripts keep their
behaviour, and the changes of 1.1 and of the grade are patches and files
that make applies to copies.

## Release 1.3: fault F1 fixed by a metal-only ECO

In releases 1.0 and 1.1, `CORE_READY` waits also for a `SWEEP_COUNT`
snapshot taken with the core ready, so when a snapshot is in flight as
the core becomes ready it rises up to one transfer later than the three
`pclk` periods of interface 4.2 (fault F1 of
[doc/design_review.rst](doc/design_review.rst)). Release 1.3 fixes it as
a block owner would once masks are made (record
[runs/eco2.rst](runs/eco2.rst)):

- `eco/eco2/rtl.patch`, applied by make to a copy of 1.1's patched
  sources in `build/krosnova_cnm/eco2/src`: `CORE_READY` from its flag
  alone. The link keeps the snapshot bit, because its held copy still
  starts a snapshot in 1.1's layout.
- `flow/eco2.tcl`, stage 14 on 1.1's final database: in 1.1's netlist the
  snapshot bit's register and the flag's each drive their complement into
  one OR2 gate and the next scan flop. The stage finds both nets by query,
  moves the OR2's snapshot input to the flag's net, keeps the scan load,
  reroutes the two nets and stops if any cell changed.
- `eco/eco2/tb.patch`: the bench run `ready_lag` releases `presetn` at 34
  `clk` offsets around S0, so that a snapshot is in flight as the core
  becomes ready. It fails on 1.1's RTL at 941 ps (40 mismatches, `STATUS
  bit 0 is 0, expected 1`, `make ready_lag_case`) and passes on 1.3's RTL
  and on its synthesized and final netlists (`make ready_lag`).
- `signoff/krosnova_cnm_eco2.toml`, `krosnova_cnm-eco2`, with the locked
  limits of `krosnova_cnm`, the frozen start at 1.1's final layout keeping
  base layers, pins, pin order, outline, clock tree and placement, and
  goals of no cell added, removed, resized or moved and at most 10 nets
  rerouted (2 for the rewire, 8 for neighbours).

| Item | Required | Release 1.3 | Check |
|---|---|---|---|
| Cells added, removed, resized, moved | 0 | 0, 0, 0, 0 | sign-off frozen, goals |
| Base layers, pins, pin order, outline, clock tree, placement | as 1.1 | 0 changes each | sign-off frozen |
| Nets rerouted | at most 10 | 2 | sign-off goals |
| Masks that change | metal and via only | M2 to M5, V1 to V4 | `make compare_masks` |
| Setup at SS, hold at FF | >= 0 | +29.5 ps, +6.1 ps (1.1: +29.5, +8.4) | sign-off slack |
| Equivalence | proved | sign-off equiv (resynthesized 1.3 RTL) and rtl, `make eco2_equiv` | equivalence checker |
| Testbench | 12 runs and `ready_lag` | 12 of 12 at 941 ps; `ready_lag` on RTL, synthesized and final netlists | sign-off bench, gatesim; `make ready_lag` |
| `ready_lag` on release 1.1 | fails | 40 mismatches on `CORE_READY` | `make ready_lag_case` |
| Output traces against the grade | equal | 13 of 13 runs at 941 and at 800 ps | `make trace_compare_eco2` |
| Mutants, coverage | 85% and 70%; 90% | 29 of 30, 18 of 20; 99.7% lines | sign-off mutants, coverage |
| Abstract and pin order | as 1.1 | equal | `make check_eco2_handoff` |
| Timing models against 1.1's | within 2 ps | 48 and 60 rows, all within 2 ps | `make eco2_models_against_eco1` |

Figures of release 1.3 come from runs 25 (`signoff run
signoff/krosnova_cnm_eco2.toml --record`) and 26 (`make eco2_checks` and
the comparisons with 1.1) on the working build, whose 1.0 and 1.1 layouts
are those of run 23, and run 27 gave them again from a clean build, with
the four layouts' DEF files equal byte for byte. The
only timing path that the rewire moves is the scan hold path from the
snapshot bit's register to the next scan flop, whose route got shorter:
+6.1 ps at FF, now the block's worst hold path, against +8.4 ps for the
worst in 1.1. Setup is unchanged at +29.5 ps.

## Release 1.2: the 1,250 MHz grade

![Grade layout, written by flow/finish.tcl](runs/grade_layout.png)

The grade's sources are release 1.1's patched copy with the files of
`grade1250` put in place by make into `build/krosnova_cnm_1250/src`
(plan 12, record [runs/grade.rst](runs/grade.rst)):

- `grade1250/rtl/cnm_rate_lane.sv`: the rate lane retimed for 800 ps. The
  class configuration is sampled at stage 4 as before and used at stage 5,
  each product `Kp * e` and `Ki * e` takes two stages, the clamp bounds are
  compared beside the integral's add, `J'` is compared beside its
  subtraction, and the divider retires one quotient bit a stage. The delay
  line gives up the six added stages, so every event keeps its edge.
- `grade1250/rtl.patch`: the package constant `RATE_WRITE_STAGE`, from which
  the lane's write and divider input and the engine's state write address
  are derived.
- `grade1250/status.patch`: `CORE_READY` from its synchronized flag alone,
  since waiting also for a status snapshot made it lag the core by a whole
  transfer after an APB reset, beyond the three `pclk` periods of interface
  4.2 (fault F1 of [doc/design_review.rst](doc/design_review.rst)). Releases
  1.0 and 1.1 keep that fault.
- `grade1250/constraints.patch`: `clk` at 800 ps, with the reset and
  crossing bounds written as the period.

The grade's design description is 1.1's with only the `clk` period and the
changed modules replaced (`scripts/grade_design.py`), so its twelve runs are
1.1's. Its layout is release 1.0's flow on 1.0's outline, floorplan, macro
placement, power grid and clock tree, with the scan outputs gated in the
flow and the pins copied from 1.0's layout.

Run 17, `make grade_signoff SIGNOFF_ARGS=--record` at commit ae62a0e,
wrote the grade's row of `runs/signoff.csv`; run 23 signed the grade off
with that row's figures (below). Setup slack at SS is +28.3 ps in `func` (the clamp of
stage 8 of a rate lane) and +4.0 ns in `shift`; hold at FF is +3.5 ps in
`shift` (a `scan_in` path) and +5.0 ps in `func`. In runs 18 and 23 every own
check of the grade passed: utilization against its derived bound, SLVT
share, sensor ring and sensor-pin IR, clock skew and insertion against the
period, the scan shift check through all 16 chains, the four-state check,
the floorplan check with its gate-aware chain trace, the exception report
with its failing case, the hand-off constraints and models against flat
timing, and the abstract and pin order against release 1.0's
(`make grade_frozen_checks`). Runs 18 and 23 rebuilt the grade from its
sources on a clean checkout and gave every figure of run 17 again. The
testbench's twelve runs pass on the grade's RTL and on its synthesized and
final netlists at 800 ps. The records are [runs/grade.rst](runs/grade.rst)
and its excerpts in `runs/reports` (`grade_*`).

### The testbench's run `reset_hold`

At 800 ps the run `reset_hold` failed by the reference model's own
stimulus check: `STIMULUS commit at 4023.217 ns lands 4.183 ns before sweep
5`. The command was the first `COMMIT_CORE` of the run's sensor-reset half,
which the bench wrote directly to a core out of reset, without the commit
window through which every other run sends its core commands, so its
landing followed the `clk` period (24.3 periods before the sweep start at
941 ps, 5.2 at 800 ps). Commit ea57e81 sends that half's `COMMIT_CORE` and
`RELEASE` through the window and asserts that its traffic still completes
while `sens_rst_n` is low; the core-reset half, sent while `rst_n` is low,
stays as it was. Nothing else in the bench changes, and `eco/eco1/tb.patch`
only follows the new line numbers. `reset_hold` now passes with no
stimulus line at 941 ps on releases 1.0 and 1.1 and at 800 ps on the
grade. Every other core command that the bench sends without the window
was read and is listed, with the reason why its sweep doesn't matter, in
[runs/reset_hold.rst](runs/reset_hold.rst) (run 19), with the whole diff.

### The grade against release 1.1, by trace

`make trace_compare` runs the grade's RTL and release 1.1's RTL with
`grade1250/status.patch` under the same twelve bench runs at the same
period, at 941 ps and at 800 ps, records every output port at every rising
edge of its own clock, and requires the traces to be equal. In run 21
(commit a520064) all twelve runs are equal at both periods. The comparison
fails on release 1.1 without `status.patch` at 800 ps, where fault F1 moves
`CORE_READY` on `apb_prdata` (`make trace_compare_case`), and on a cut
trace, an unfinished run and a missing run. `make loop_trace` traces the
closed-loop figure: the grade's RTL gives 25 sweeps at 941 ps, as release
1.1, and 37 at 800 ps, because the bench's APB writes, timed in ns, end at
`clk` edge 866 instead of 694, so the loop starts one sweep later and each
of its sweeps meets other draws of the marker's random generator, which
follows the edge count from reset; the first marks come in the loop's
twelfth sweep, 35 of 131 at 941 ps against 27 at 800 ps, and the loops part
there (record [runs/grade.rst](runs/grade.rst), sections 12 and 13).

## Targets and results

The table sets the grade beside release 1.1. Figures of 1.1 come from run
8 (`make eco1_signoff`, commit 6f0edce, record [runs/eco1.rst](runs/eco1.rst)),
with those of the floorplan and placement from release 1.0 (run 6, record
[runs/closure.rst](runs/closure.rst)). Figures of the grade come from run 23,
`make signoff THREADS=4` on a clean checkout of commit a0743b8, whose grade
sign-off gave every figure of runs 17 (`make grade_signoff
SIGNOFF_ARGS=--record` at commit ae62a0e) and 18 again, and from its own
checks (record [runs/grade.rst](runs/grade.rst)). The RTL of 1.0 is frozen
from commit 51ebc68, with one change after freeze for fault C3 (commit
1cce22d); releases 1.1 and 1.2 change it only through `eco/eco1` and
`grade1250`.

| Target (requirements) | Required | Release 1.1 | Grade | Check |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 941 ps (1.1), 800 ps (grade), setup slack >= 0 | +29.5 ps (func), +4.0 ns (shift) | +28.3 ps (func), +4.0 ns (shift) | sign-off slack |
| Hold at FF (and SS, TT) | >= 0 | +8.4 ps | +3.5 ps (shift, `scan_in`), +5.0 ps (func) | sign-off slack |
| Placed timing within 5% of the period | -40 ps at 800 ps | n/a | -6.70 ps, ideal clocks | layout report |
| APB and sensor clocks | 100 MHz, 50 MHz, asynchronous | timed, crossings clean | timed, crossings clean | sign-off slack, crossings |
| Uncertainty setup and hold | 28 ps, 8 ps | as required | as required | sign-off sdc |
| West input, east output, APB budgets | 380 ps, 470 ps, 4.5 ns | met | met | sign-off sdc, slack |
| Mark latency, equal for every packet | at most 4 cycles, spread 0 | 4 cycles, spread 0 | 4 cycles, spread 0 | bench goals |
| Records accepted a cycle | 6 | 6.0 | 6.0 | bench goals |
| Standard cells | about 50,000 | 51,598 placed | 48,225 counted by sign-off (buffers and ties aside), 55,909 after the ECO stage | sign-off size; layout report |
| Outline fixed at RTL freeze | die 24,914 to 24,915 um2 | 24,914.3 um2 (192.24 x 129.60 um) | the same | sign-off goals |
| Start utilization, outline | 50%, 1.5 : 1 | 50.36%, core 187.92 x 125.28 um | 53.72% on the same core (open, below) | `make check_utilization` |
| Pins and abstract | grade equal to 1.0 | equal | equal | `make grade_frozen_checks` |
| Signal and supply layers | M1 to M7, M8 and M9 for power | as 1.0 | as 1.0 | sign-off routing |
| SLVT share | at most 35% | 3.78% | 4.59% | `make check_vt_share` |
| Static IR drop per rail | at most 3% | 0.93% VDD, 0.87% VSS (estimate) | 0.81% VDD, 0.88% VSS (estimate) | sign-off ir |
| IR drop at the sensor's pins | at most 1.5% | 0.083% VDD, 0.036% VSS (estimate) | 0.087% VDD, 0.038% VSS (estimate) | `make check_sensor_ir` |
| Sensor ring | no cell within 4 um, no M1 to M4 signal over it | 0 cells, 0 shapes | 0 cells, 0 shapes | `make check_sensor_ring` |
| Clock skew and insertion at SS (plan) | 40 ps (5% of 800 ps), 300 ps | 25.5 ps, 256.8 ps | 29.4 ps (3.7%), 266.3 ps | `make check_clock` |
| Scan | 16 chains, full scan | 16 chains, 11,416 flip-flops | 16 chains, 13,235 flip-flops | `make scan_check` |
| No control output unknown after reset | none | none | none (RTL and final netlist) | `make xcheck` |
| Equivalence with the RTL | proved | sign-off equiv, `make eco1_equiv` | sign-off equiv and rtl, `make grade_equiv` (placed) and `grade_equiv_final` (final) | equivalence checker (tools/README.rst) |
| DRC and LVS | no error beyond a stock block's | 0, pass | 0, pass | sign-off drc, lvs |
| Testbench at the period | 12 runs pass | 12 of 12 | 12 of 12 | sign-off bench |
| Output traces equal to release 1.1's | grade to the cycle, but fault F1 | n/a | 12 of 12 runs equal at 941 and at 800 ps (run 21) | `make trace_compare` |
| Mutants, coverage | 85% and 70%; 90% | 29 of 30, 18 of 20; 99.7% lines | 29 of 30, 18 of 20; 100% lines and branches | sign-off mutants, coverage |
| Power at TT on the workload | reported | 67.0 mW, 43.6 mW of it in the macros (estimate) | 76.4 mW (estimate) | sign-off power |
| Hand-off constraints against sign-off | within 1 ps a port group | 0.00 ps | 0.00 ps, every group, both modes, three corners | `make check_handoff` |

IR figures rest on the register-file and sensor power that the requirements
state, and timing through the register files rests on their typical-only
view, so both are estimates. The grade's worst setup path at SS is the
clamp of `J + I + P` in stage 8 of a rate lane.

## Closed and open

Closed in release 1.3: fault F1 in the 1,062.5 MHz block, as a metal-only
ECO on 1.1's layout with no cell added, removed, resized or moved; the bench
run `ready_lag` that reaches the fault at 941 ps, failing on 1.1 and passing
on 1.3's RTL and netlists; the proofs of the final netlist against the
resynthesized 1.3 RTL and the 1.3 RTL; the mask comparison with its failing
case; the timing table of 1.3 against 1.1; 1.3's hand-off with its abstract
and pin order equal to 1.1's and its models within 2 ps of 1.1's; the trace
comparison of 1.3 against the grade under 1.3's bench; and the sign-off of
all four configurations on one clean build (run 27).

Closed in release 1.2: the grade's plan with its budget from the 1.0 layout
and its review before the RTL (findings G1 to G5 and P1 to P7); the retimed
rate lane with the write stage derived from one package constant; the
grade's constraints with the reset and crossing bounds at the `clk` period,
and `make report_exceptions` failing on a bound longer than the faster
clock's period; the layout on 1.0's outline, pins, floorplan, grid and
clock tree, with gated scan outputs and their port buffers made in the
flow; setup +28.3 ps at 800 ps; the grade's hand-off; `check_floorplan`
following each chain through its scan output gate, on the 1.1 ECO layout
and on the grade; an extra bench of the grade (five runs) for the rate
update's limits, the retimed write stage, the sweep edge, commits just
before a sweep and the repeated status snapshot; the testbench's
`reset_hold` run with its sensor-reset commands in the commit window, in
the bench of all three configurations (fault F2); the grade's output traces
equal to release 1.1's with `status.patch` in all twelve runs at both
periods; the closed-loop figure traced to its cause; and the grade's
sign-off with every check of the command passing (run 23).

Open: the first three items stand for the rows of `signoff/pending`, with
their figures and causes there; the others are weaknesses that runs or
reasoning found.

- tool: the sign-off's bench and gate-level checks take at most twelve runs,
  which 1.1's design file already holds, so `ready_lag` runs there as an
  extra bench for coverage and mutants alone. `make ready_lag` stands in for
  its runs on the netlists, from one start each where the sign-off would
  take four.
- tool: release 1.3 leaves the snapshot bit's register,
  `u_sync.u_core_status.dst_data[32]`, without a functional load, by
  necessity of a metal-only change. Both sign-off proofs list it as only in
  the final netlist and judge neither its clock nor its reset; `make
  eco2_equiv` holds it on both sides, and the scan shift check passes a
  chain through it.
- The grade starts at 53.72% utilization against the specification's 50%,
  because the outline is the slot's, fixed at 1.0's RTL freeze, and the
  retiming adds 1,819 flip-flops. `make check_utilization` holds the grade
  to 53.7% within one point.
- Releases 1.0 and 1.1 keep fault F1: `CORE_READY` can lag the core by a
  whole status transfer when a snapshot is in flight as the core becomes
  ready, beyond the three `pclk` periods of interface 4.2. Their own runs
  at 941 ps don't reach the case; the grade and release 1.3 fix it, and a
  chip that takes 1.1 can take 1.3 in its place (integration notes,
  section 10).
- Hold at FF in release 1.3 is +6.1 ps, on the scan path from the
  snapshot bit's register, whose net lost its functional load and part of
  its route, against +8.4 ps in 1.1.
- The order of the own checks in `make signoff` (commit ebdd814) has not
  yet been run in a whole clean `make signoff`: run 27 predates it, and its
  two hand-off case targets passed on their second run (run 31).
- The offsets of `ready_lag` at which a snapshot is in flight come from a
  probe outside the repository; the run's checked results are the bench's
  own verdicts.
- Hold at FF in the grade is +3.5 ps (a `scan_in` path in shift mode) and
  +5.0 ps in `func` (an `arr_bytes` input), thinner than 1.0's +8.3 ps.
  Both are input paths whose margin rests on the budgets' driving cell and
  the chip's clock balance.
- In the grade, `scan_en` reaches the scan outputs in up to 1,327.7 ps at
  SS, against 972.8 ps in release 1.1, so the tester waits 1.4 ns after
  raising it (integration notes, section 9).
- The closed-loop run settles in 37 sweeps at 800 ps, against 25 at 941
  ps, within the bench's bound of 40. The runs trace the difference to the
  loop's start edge, which the bench's ns-timed APB writes set, and the
  marker's draws (above); the figure at 800 ps is still the nearer to the
  bound.
- One core command of the testbench's `apb_map` run stays outside the
  commit window, since it must wait on a transfer in flight: it lands 52.7
  `clk` periods before a sweep start at 800 ps, the nearest of any, and by
  the window's bound stays clear of the undefined window for any period
  above 0.71 ns ([runs/reset_hold.rst](runs/reset_hold.rst), section 4).
- Three mutants survive in every configuration, and none can be seen at any
  port ([runs/mutants.rst](runs/mutants.rst)).
- The timing models are pessimistic on the APB address inputs
  ([runs/handoff.rst](runs/handoff.rst)), and the abstract and the models
  have not been read in a chip.
- In release 1.1, the exact `sens_clk` edge at which a code is stored, and a
  code stored at the edge that captures a new sensor set, are not checked by
  a run, and the gated scan outputs at `scan_en` = 0 rest on the
  equivalence proofs ([runs/eco1.rst](runs/eco1.rst), section 8).

## Hand-off

`make handoff` writes into `build/krosnova_cnm/handoff` the views of
release 1.0: the GDS, the abstract, the pin order, the netlist, stand-alone
constraints for each mode and corner, the timing model and the SPEF for each
corner, and the sensor views. `make eco1_handoff` writes those of release
1.1 into `build/krosnova_cnm/eco1/handoff`, with a timing model of shift
mode for each corner besides. The abstract and pin order of 1.1 are those
of 1.0, so integration replaces only the GDS, netlist, SPEF, timing models
and constraints. `make grade_handoff` writes those of the grade into
`build/krosnova_cnm_1250/handoff` from its final layout, with timing models
of both modes for each corner, and `make grade_check_handoff` and
`make grade_frozen_checks` check them, the last against 1.0's abstract and
pin order. Each timing model is written in a session with its corner
alone loaded. [doc/integration.rst](doc/integration.rst) lists every file
and the measured figures that integration needs, each with its run, and
what integration changes to use the grade (section 9). `make
eco2_handoff` writes those of release 1.3 into
`build/krosnova_cnm/eco2/handoff`, and `make check_eco2_handoff` checks them
and holds the abstract and pin order to 1.1's; a chip that takes 1.1
replaces the GDS, netlist, SPEF, timing models and constraints (section
10).

## Building

The design builds from this checkout and the installed tools. The tools and
what each step runs are listed in [tools/README.rst](tools/README.rst). The
sign-off command `signoff` is also needed: it is the project's sign-off, and
only its verdict SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command (below) |
| `make place`, `make route`, `make final` | layout to placement, detailed routing and the final database of release 1.0 |
| `make eco1_sources`, `make eco1_bench` | the sources of release 1.1 patched into `build/krosnova_cnm/eco1/src`, and their lock, design, bench, coverage and mutant checks |
| `make eco1_layout`, `make eco1_equiv` | the ECO stage of release 1.1 on the final 1.0 database, and the equivalence of its netlist with the patched RTL |
| `make handoff` | the hand-off views in `build/krosnova_cnm/handoff` (above) |
| `make check_handoff` | the hand-off constraints against the sign-off's port slack, the models against flat timing, the abstract against the floorplan |
| `make eco1_handoff`, `make check_eco1_handoff` | the same for release 1.1 from the ECO layout into `build/krosnova_cnm/eco1/handoff`, with shift-mode timing models, and the abstract and pin order against those of 1.0 |
| `make report_paths`, `make report_exceptions` | the twenty worst hold and setup paths, and the endpoints of every timing exception |
| `make grade_sources`, `make grade_ci_bench` | the grade's sources in `build/krosnova_cnm_1250/src` (release 1.1's patched copy with `grade1250` applied) and its design description, and their lock, design, bench, coverage and mutant checks with the grade's extra bench |
| `make grade_place`, `make grade_final`, `make grade_handoff` | the grade's layout to placement and to the final database, and its hand-off views, in `build/krosnova_cnm_1250`; any other `make grade_TARGET` runs `TARGET` of the flow on the grade, such as `grade_equiv`, `grade_equiv_final`, `grade_check_handoff` or `grade_report_setup_classes` |
| `make grade_signoff` | the grade from its sources to GDS, its hand-off, its whole sign-off and every own check (`signoff/krosnova_cnm_1250.toml`) |
| `make grade_frozen_checks` | the grade's abstract and pin order against release 1.0's, with its failing case |
| `make trace_compare`, `make trace_compare_case` | the grade's RTL and release 1.1's with `grade1250/status.patch` under the twelve bench runs at 941 and 800 ps, every output port compared at every edge of its clock; the case, which must fail, compares release 1.1 without `status.patch` and cut, unfinished and missing runs |
| `make loop_trace`, `make loop_trace_case` | the closed-loop run of the grade at 941 and 800 ps and of release 1.1 at 941 ps with a probe of its start, the marker's draws and its sweeps, and the report of the cause of the two figures |
| `make commit_landing` | where each core command of the bench lands in its sweep, for every run of every configuration (a report) |
| `make reset_hold_case` | the bench with `sens_rst_n` released before `reset_hold`'s sensor traffic, whose assertion must fail |
| `make eco2_sources`, `make eco2_bench` | the sources of release 1.3 patched into `build/krosnova_cnm/eco2/src`, and their lock, design, bench, coverage and mutant checks with `ready_lag` as an extra bench |
| `make eco2_layout`, `make eco2_equiv` | stage 14, the rewire of release 1.3 on 1.1's final database, and the equivalence of its netlist with the 1.3 RTL |
| `make ready_lag`, `make ready_lag_case` | the run `ready_lag` on 1.3's RTL, synthesized and final netlists; the case runs it on 1.1's RTL and must fail on `CORE_READY` |
| `make compare_masks`, `make compare_masks_case` | 1.3's GDS against 1.1's layer by layer, failing if a layer below M1 differs; the case moves one cell and must fail |
| `make eco2_handoff`, `make check_eco2_handoff`, `make eco2_models_against_eco1` | 1.3's hand-off, its checks with the abstract and pin order against 1.1's, and its timing models against 1.1's |
| `make eco2_timing_table` | setup and hold of every mode and corner of 1.3 against 1.1, with the worst paths through the rerouted nets |
| `make trace_compare_eco2` | 1.3's RTL against the grade's under 1.3's bench, its twelve runs and `ready_lag`, at 941 and 800 ps |
| `make signoff` | every stage of release 1.0 from a clean build to GDS, then the sign-offs of releases 1.0, 1.1 and 1.3 side by side (`make level_signoff`, `eco1_signoff`, `eco2_signoff`), each with its hand-off and the project's own checks; beside them the same for the grade (`make grade_signoff`); then `make grade_frozen_checks`, 1.3's models against 1.1's and the timing table |

A release is signed off by `make signoff THREADS=4` on a clean checkout,
which runs the sign-off of `signoff/krosnova_cnm.toml`,
`signoff/krosnova_cnm_eco1.toml`, `signoff/krosnova_cnm_1250.toml` and
`signoff/krosnova_cnm_eco2.toml`.
Release 1.0 also passed `signoff run signoff/krosnova_cnm.toml -j 4
--release` on such a build, and the grade passed it on run 23's build (run
24). The thread count is pinned, because the layout
repeats exactly only at a fixed count: 1.0 and 1.1 take THREADS, which
releases use at 4, and the grade is pinned at 4 in the Makefile. Up to
four sign-off runs go side by side, so `make signoff` uses most of a
machine of 16 cores.

`make ci` runs the lock, design and bench checks of releases 1.0, 1.1 and
1.3, the grade's lock, design and bench checks with coverage and mutants, the
grade's flow through placement with the early sign-off, the equivalence
proof, and the floorplan, utilization, scan and four-state checks with
their failing cases, and `make ci_traces`: the trace comparison, the loop
trace, the commit landing report and `reset_hold_case`, with their failing
cases, and for release 1.3 `ready_lag_case` and `trace_compare_eco2`. The
layouts of releases 1.0, 1.1 and 1.3 are left to `make signoff`, since they
are frozen; CI therefore places release 1.0 no further than its pin stage,
which the grade copies. The coverage and mutants of releases 1.0, 1.1 and
1.3 run in `make signoff`.

`build/` is made by the first command. Results of long runs can be kept
elsewhere by making `build` a link before the first build.

## Documents

- [doc/interface.rst](doc/interface.rst): ports, registers and timing, to the cycle
- [doc/plan.rst](doc/plan.rst): the design plan with floorplan, clocking and the derivation of sizes and margins
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/runs.rst](runs/runs.rst): the run table and the record of each run that decided something, among them [runs/closure.rst](runs/closure.rst) (fault C3, hold, worst paths, exceptions), [runs/handoff.rst](runs/handoff.rst) (hand-off checks), [runs/release.rst](runs/release.rst) (release 1.0), [runs/eco1.rst](runs/eco1.rst) (release 1.1), [runs/eco1_handoff.rst](runs/eco1_handoff.rst) (its hand-off), [runs/grade.rst](runs/grade.rst) (the 1,250 MHz grade, runs 10 to 24), [runs/reset_hold.rst](runs/reset_hold.rst) (the bench's `reset_hold` run, run 19) and [runs/eco2.rst](runs/eco2.rst) (release 1.3, runs 25 to 31); `runs/reports` holds excerpts of the reports of runs 6 and 8, those of the grade (`grade_*`) from run 18, which run 23 wrote again line for line, those of the traces and the commit landing from run 21, and those of release 1.3 (`eco2_*`) from run 26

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

**Status: release 1.1, signed off.** Release 1.1 is a
functional ECO on the routed layout of release 1.0. The temperature alarm
gains a fixed hysteresis of 64 codes, and every `scan_out` is gated by
`scan_en`, so that the functional constraints need no false path to it
([interface specification, section 7](doc/interface.rst)). The 1.0 sources
and layout scripts are unchanged, and `make` still rebuilds the 1.0 layout;
the changes to sources are patches in `eco/eco1`, and the layout change is
the ECO stage `flow/eco1.tcl` on the 1.0 database.

Release 1.1 is commit 83df9e7. Run 9, `make signoff THREADS=4` on a clean
checkout of it, rebuilt release 1.0 and ended with `SIGNOFF PASS
krosnova_cnm` (its record check passing against the 1.0 row), then built
the ECO and ended with `SIGNOFF PASS krosnova_cnm-eco1`, and every
measurement script and check of the project passed for both. Later commits
change only records and documents.

## Targets and results

Each figure below comes from run 8, `make eco1_signoff THREADS=4
SIGNOFF_ARGS=--record` at commit 6f0edce, which built the ECO of release
1.1 on the layout of release 1.0 and signed it off as `krosnova_cnm-eco1`
(record [runs/eco1.rst](runs/eco1.rst)). Figures of the floorplan and of
placement are those of release 1.0 (run 6, record
[runs/closure.rst](runs/closure.rst)), which the ECO keeps. The RTL of 1.0
is frozen from commit 51ebc68, with one change after freeze for fault C3
(commit 1cce22d), and release 1.1 changes it only through `eco/eco1`.

| Target (requirements) | Required | Measured | Check |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 941 ps, setup slack >= 0 | +29.5 ps (func), +4.0 ns (shift) | sign-off slack |
| Hold at FF (and SS, TT) | >= 0 | +8.4 ps | sign-off slack |
| APB and sensor clocks | 100 MHz, 50 MHz, asynchronous | timed, crossings clean | sign-off slack, crossings |
| Uncertainty setup and hold | 28 ps, 8 ps | as required | sign-off sdc |
| West input, east output, APB budgets | 380 ps, 470 ps, 4.5 ns | met | sign-off sdc, slack |
| Mark latency, equal for every packet | at most 4 cycles, spread 0 | 4 cycles, spread 0 | bench goals |
| Records accepted a cycle | 6 | 6.0 | bench goals |
| Standard cells as placed | about 50,000 | 51,598 at `RATE_LANES` = 3 | sign-off placement |
| Outline fixed at RTL freeze | die 24,914 to 24,915 um2 | 24,914.3 um2 (192.24 x 129.60 um) | sign-off goals |
| Start utilization, outline | 50%, 1.5 : 1 | 50.36%, core 187.92 x 125.28 um (run 6) | `make check_utilization` |
| Signal and supply layers | M1 to M7, M8 and M9 for power | signals on M2 to M7; supply on M1, M2 and M5 to M9, supply pins on M9 | sign-off routing |
| SLVT share | at most 35% | 3.78% | `make check_vt_share` |
| Static IR drop per rail | at most 3% | 0.93% VDD, 0.87% VSS (estimate) | sign-off ir |
| IR drop at the sensor's pins | at most 1.5% | 0.083% VDD, 0.036% VSS (estimate) | `make check_sensor_ir` |
| Sensor ring | no cell within 4 um, no M1 to M4 signal over it | 0 cells, 0 shapes | `make check_sensor_ring` |
| Sensor interface timing and crossings | closed against its views | closed, clean | sign-off slack, crossings |
| Clock skew and insertion (plan) | 40 ps, 300 ps at SS | 25.5 ps, 256.8 ps | `make check_clock` |
| Scan | 16 chains, full scan | 16 chains, 11,416 flip-flops | `make scan_check` |
| No control output unknown after reset | none | none | `make eco1_xcheck` |
| DRC and LVS | no error beyond a stock block's | 0, pass | sign-off drc, lvs |
| Mutants, coverage | 85% and 70%; 90% | 29 of 30, 18 of 20; 99.7% lines | sign-off mutants, coverage |
| Power at TT on the workload | reported | 67.0 mW, 43.6 mW of it in the macros (estimate) | sign-off power |
| Alarm hysteresis, gated `scan_out` | interface 5 and 7 | `alarm` and `sensor` runs pass; `scan_out` proved 0 at `scan_en` = 0 | sign-off bench, equiv; `make eco1_equiv` |
| ECO: no start cell moved or removed | 0 | 0 moved, 0 removed, 0 resized | sign-off frozen, goals |
| ECO: cells added, nets rerouted | 46, at most 120 | 46, 111 | sign-off frozen, goals |
| Abstract and pin order as 1.0 | identical | identical | `make check_eco1_handoff` |
| Hand-off constraints against sign-off | within 1 ps a port group | 0.00 ps, 78 group figures | `make check_eco1_handoff` |
| Timing models against flat timing | within 2 ps, or explained | func and shift groups within 1.07 ps; APB address up to 4.7 ps pessimistic | `make check_eco1_handoff` |

IR figures rest on the register-file and sensor power that the requirements
state, and timing through the register files rests on their typical-only
view, so both are estimates. Slack per mode and corner against release 1.0
is in the record of run 8: no slack of 1.0 moves by more than 1.0 ps but
the shift-mode output setup at `temp_alarm` (-18.4 ps, to 4.70 ns), whose
register now also drives the hysteresis cone.

## Closed and open

Closed in release 1.1: the alarm hysteresis and the gated scan outputs,
specified, patched into the RTL, model and testbench with their cases, and
made on the 1.0 layout by an ECO stage that adds 46 cells and moves none;
the false path to `scan_out` removed from the functional constraints; the
ECO's sign-off configuration with the frozen layout and its goals; the
proofs of the ECO netlist against the patched RTL; the hand-off of 1.1 with
shift-mode timing models; and the review of the change (findings E1 to E8
in [doc/design_review.rst](doc/design_review.rst)). Release 1.0 stays
buildable and is signed off again by the same `make signoff`.

Open:

- Three mutants survive in both releases, and none can be seen at any
  port; the reasons are in [runs/mutants.rst](runs/mutants.rst).
- The timing models are pessimistic on the APB address inputs, by up to
  4.7 ps for the group's worst setup, and at single ports by up to 7.1 ps
  (setup) and 25 ps (hold), because the model's timer gives some complex
  gates other delays than the sign-off's
  ([runs/handoff.rst](runs/handoff.rst)).
- The abstract has not been placed in a chip, and the shift-mode models
  have not been read in one.
- The exact `sens_clk` edge at which a code is stored, and a code stored at
  the edge that captures a new sensor set, are not checked by a run; the
  gated scan outputs at `scan_en` = 0 rest on the equivalence proofs, since
  the scan shift simulation holds `scan_en` at 1 (record
  [runs/eco1.rst](runs/eco1.rst), section 8).

## Hand-off

`make handoff` writes into `build/krosnova_cnm/handoff` the views of
release 1.0: the GDS, the abstract, the pin order, the netlist, stand-alone
constraints for each mode and corner, the timing model and the SPEF for each
corner, and the sensor views. `make eco1_handoff` writes those of release
1.1 into `build/krosnova_cnm/eco1/handoff`, with a timing model of shift
mode for each corner besides. The abstract and pin order of 1.1 are those
of 1.0, so integration replaces only the GDS, netlist, SPEF, timing models
and constraints. [doc/integration.rst](doc/integration.rst) lists every
file and the measured figures that integration needs, each with its run.

## Building

The design builds from this checkout and the installed tools. The tools and
what each step runs are listed in [tools/README.rst](tools/README.rst). The
sign-off command `signoff` is also needed: it is the project's sign-off, and
only its verdict SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks with mutants, the lock, design and bench checks of release 1.1 on the patched sources, synthesis, layout through placement, equivalence of the placed netlist with the RTL, the early sign-off on the placed design, and the floorplan, utilization, scan and four-state checks with their failing cases |
| `make place`, `make route`, `make final` | layout to placement, detailed routing and the final database of release 1.0 |
| `make eco1_sources`, `make eco1_bench` | the sources of release 1.1 patched into `build/krosnova_cnm/eco1/src`, and their lock, design, bench, coverage and mutant checks |
| `make eco1_layout`, `make eco1_equiv` | the ECO stage of release 1.1 on the final 1.0 database, and the equivalence of its netlist with the patched RTL |
| `make handoff` | the hand-off views in `build/krosnova_cnm/handoff` (above) |
| `make check_handoff` | the hand-off constraints against the sign-off's port slack, the models against flat timing, the abstract against the floorplan |
| `make eco1_handoff`, `make check_eco1_handoff` | the same for release 1.1 from the ECO layout into `build/krosnova_cnm/eco1/handoff`, with shift-mode timing models, and the abstract and pin order against those of 1.0 |
| `make report_paths`, `make report_exceptions` | the twenty worst hold and setup paths, and the endpoints of every timing exception |
| `make signoff` | every stage of release 1.0 from a clean build to GDS, its hand-off, its whole sign-off and the project's own measurements, hand-off checks and reports, then the same for the ECO of release 1.1 (`make eco1_signoff`) |

A release is signed off by `make signoff THREADS=4` on a clean checkout,
which signs off both `signoff/krosnova_cnm.toml` and
`signoff/krosnova_cnm_eco1.toml`. Release 1.0 also passed `signoff run
signoff/krosnova_cnm.toml -j 4 --release` on such a build. The thread count is pinned, because the layout repeats exactly only
at a fixed count.

`build/` is made by the first command. Results of long runs can be kept
elsewhere by making `build` a link before the first build.

## Documents

- [doc/interface.rst](doc/interface.rst): ports, registers and timing, to the cycle
- [doc/plan.rst](doc/plan.rst): the design plan with floorplan, clocking and the derivation of sizes and margins
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/runs.rst](runs/runs.rst): the run table and the record of each run that decided something, among them [runs/closure.rst](runs/closure.rst) (fault C3, hold, worst paths, exceptions), [runs/handoff.rst](runs/handoff.rst) (hand-off checks), [runs/release.rst](runs/release.rst) (release 1.0), [runs/eco1.rst](runs/eco1.rst) (release 1.1) and [runs/eco1_handoff.rst](runs/eco1_handoff.rst) (its hand-off); `runs/reports` holds excerpts of the reports of runs 6 and 8

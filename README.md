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

**Status: release 1.0, signed off.** Run 7, `make signoff THREADS=4` on a
clean checkout of commit e7d548a, ended with `SIGNOFF PASS`, and so did
`signoff run --release` on the same build. Every measurement script and
hand-off check of the project passed. Open items are listed below.

## Targets and results

Each figure below comes from run 6, `make signoff THREADS=4` with
`--record` at commit 0431e1a, whose layout run 7 rebuilt exactly (records
[runs/closure.rst](runs/closure.rst) and [runs/release.rst](runs/release.rst)).
The RTL is frozen from commit 51ebc68, with one change after freeze for
fault C3 (commit 1cce22d).

| Target (requirements) | Required | Measured | Check |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 941 ps, setup slack >= 0 | +29.5 ps (func), +4.0 ns (shift) | sign-off slack |
| Hold at FF (and SS, TT) | >= 0 | +8.3 ps | sign-off slack |
| APB and sensor clocks | 100 MHz, 50 MHz, asynchronous | timed, crossings clean | sign-off slack, crossings |
| Uncertainty setup and hold | 28 ps, 8 ps | as required | sign-off sdc |
| West input, east output, APB budgets | 380 ps, 470 ps, 4.5 ns | met | sign-off sdc, slack |
| Mark latency, equal for every packet | at most 4 cycles, spread 0 | 4 cycles, spread 0 | bench goals |
| Records accepted a cycle | 6 | 6.0 | bench goals |
| Standard cells as placed | about 50,000 | 51,552 at `RATE_LANES` = 3 | sign-off placement |
| Outline fixed at RTL freeze | die 24,914 to 24,915 um2 | 24,914.3 um2 (192.24 x 129.60 um) | sign-off goals |
| Start utilization, outline | 50%, 1.5 : 1 | 50.36%, core 187.92 x 125.28 um | `make check_utilization` |
| Signal and supply layers | M1 to M7, M8 and M9 for power | signals on M2 to M7; supply on M1, M2 and M5 to M9, supply pins on M9 | sign-off routing |
| SLVT share | at most 35% | 3.78% | `make check_vt_share` |
| Static IR drop per rail | at most 3% | 0.93% VDD, 0.87% VSS (estimate) | sign-off ir |
| IR drop at the sensor's pins | at most 1.5% | 0.083% VDD, 0.036% VSS (estimate) | `make check_sensor_ir` |
| Sensor ring | no cell within 4 um, no M1 to M4 signal over it | 0 cells, 0 shapes | `make check_sensor_ring` |
| Sensor interface timing and crossings | closed against its views | closed, clean | sign-off slack, crossings |
| Clock skew and insertion (plan) | 40 ps, 300 ps at SS | 25.5 ps, 256.8 ps | `make check_clock` |
| Scan | 16 chains, full scan | 16 chains, 11,416 flip-flops | `make scan_check` |
| No control output unknown after reset | none | none | `make xcheck` |
| DRC and LVS | no error beyond a stock block's | 0, pass | sign-off drc, lvs |
| Mutants, coverage | 85% and 70%; 90% | 29 of 30, 18 of 20; 99.7% lines | sign-off mutants, coverage |
| Power at TT on the workload | reported | 67.0 mW, 43.6 mW of it in the macros (estimate) | sign-off power |
| Hand-off constraints against sign-off | within 1 ps a port group | 0.00 ps, 78 group figures | `make check_handoff_sdc` |
| Timing models against flat timing | within 2 ps, or explained | within 0.6 ps; APB address up to 4.7 ps pessimistic | `make check_handoff_models` |

IR figures rest on the register-file and sensor power that the requirements
state, and timing through the register files rests on their typical-only
view, so both are estimates.

## Closed and open

Closed: the full-size design at three rate lanes with its testbench and
reference model, fault C3 (a `RELEASE` in the `CORE_READY` lag after a core
reset is now dropped, with its bench case), constraints for `func` and
`shift` with every exception narrowed to the registers its reason names
and accounted for, hold at FF repaired against the sign-off's port
reference, the flow from synthesis to GDS with scan, clock tree, routing
and ECO, the hand-off views with their checks, and every target in the
table above.

Open:

- Three mutants survive, and none can be seen at any port; the reasons are
  in [runs/mutants.rst](runs/mutants.rst).
- The timing models are up to 4.7 ps (setup) and, at single ports, 25 ps
  (hold) pessimistic on the APB address inputs, because the model's timer
  gives some complex gates other delays than the sign-off's
  ([runs/handoff.rst](runs/handoff.rst)).
- The false path to `scan_out` in `func` rests on the block's use, not on a
  proof, and the abstract has not been placed in a chip.

## Hand-off

`make handoff` writes into `build/krosnova_cnm/handoff` the GDS, the
abstract, the pin order, the netlist, stand-alone constraints for each mode
and corner, the timing model and the SPEF for each corner, and the sensor
views. [doc/integration.rst](doc/integration.rst) lists every file and the
measured figures that integration needs, each with its run.

## Building

The design builds from this checkout and the installed tools. The tools and
what each step runs are listed in [tools/README.rst](tools/README.rst). The
sign-off command `signoff` is also needed: it is the project's sign-off, and
only its verdict SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks with mutants, synthesis, layout through placement, equivalence of the placed netlist with the RTL, the early sign-off on the placed design, and the floorplan, utilization, scan and four-state checks with their failing cases |
| `make place`, `make route`, `make final` | layout to placement, detailed routing and the ECO database |
| `make handoff` | the hand-off views in `build/krosnova_cnm/handoff` (above) |
| `make check_handoff` | the hand-off constraints against the sign-off's port slack, the models against flat timing, the abstract against the floorplan |
| `make eco1_handoff`, `make check_eco1_handoff` | the same for release 1.1 from the ECO layout into `build/krosnova_cnm/eco1/handoff`, with shift-mode timing models, and the abstract and pin order against those of 1.0 |
| `make report_paths`, `make report_exceptions` | the twenty worst hold and setup paths, and the endpoints of every timing exception |
| `make signoff` | every stage from a clean build to GDS, the hand-off, the whole sign-off, and the project's own measurements, hand-off checks and reports |

A release is signed off by `make signoff THREADS=4` on a clean checkout,
then `signoff run signoff/krosnova_cnm.toml -j 4 --release` on the same
build. The thread count is pinned, because the layout repeats exactly only
at a fixed count.

`build/` is made by the first command. Results of long runs can be kept
elsewhere by making `build` a link before the first build.

## Documents

- [doc/interface.rst](doc/interface.rst): ports, registers and timing, to the cycle
- [doc/plan.rst](doc/plan.rst): the design plan with floorplan, clocking and the derivation of sizes and margins
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/runs.rst](runs/runs.rst): the run table and the record of each run that decided something, among them [runs/closure.rst](runs/closure.rst) (fault C3, hold, worst paths, exceptions), [runs/handoff.rst](runs/handoff.rst) (hand-off checks) and [runs/release.rst](runs/release.rst) (release 1.0); `runs/reports` holds excerpts of the run 6 reports

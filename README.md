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

**Status: signed off.** Run 5, `make signoff THREADS=4` on a clean checkout
of commit 9245437, ended with `SIGNOFF PASS krosnova_cnm: 29 passed`, and
every measurement script of the project passed. Open items are listed below.

## Targets and results

Each figure below comes from run 5, `make signoff THREADS=4` on a clean
checkout of commit 9245437, unless the row names another run. Run 5 rebuilt
the layout of run 3 exactly, and its figures equal those of run 3 (record
[runs/first_signoff.rst](runs/first_signoff.rst)). The RTL has not changed
since commit 51ebc68.

| Target (requirements) | Required | Measured | Check |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 941 ps, setup slack >= 0 | +33.7 ps (func), +3.9 ns (shift) | sign-off slack |
| Hold at FF (and SS, TT) | >= 0 | +2.0 ps | sign-off slack |
| APB and sensor clocks | 100 MHz, 50 MHz, asynchronous | timed, crossings clean | sign-off slack, crossings |
| Uncertainty setup and hold | 28 ps, 8 ps | as required | sign-off sdc |
| West input, east output, APB budgets | 380 ps, 470 ps, 4.5 ns | met | sign-off sdc, slack |
| Mark latency, equal for every packet | at most 4 cycles, spread 0 | 4 cycles, spread 0 | bench goals |
| Records accepted a cycle | 6 | 6.0 | bench goals |
| Standard cells as placed | about 50,000 | 50,976 at `RATE_LANES` = 3 | sign-off placement |
| Start utilization, outline | 50%, 1.5 : 1 | 50.45%, core 187.92 x 125.28 um | `make check_utilization` |
| Signal and supply layers | M1 to M7, M8 and M9 for power | signals on M2 to M7; supply on M1, M2 and M5 to M9, supply pins on M9 | sign-off routing |
| SLVT share | at most 35% | 4.01% | `make check_vt_share` |
| Static IR drop per rail | at most 3% | 0.94% (estimate) | sign-off ir |
| IR drop at the sensor's pins | at most 1.5% | 0.084% VDD, 0.036% VSS (estimate) | `make check_sensor_ir` |
| Sensor ring | no cell within 4 um, no M1 to M4 signal over it | 0 cells, 0 shapes | `make check_sensor_ring` |
| Sensor interface timing and crossings | closed against its views | closed, clean | sign-off slack, crossings |
| Clock skew and insertion (plan) | 40 ps, 300 ps at SS | 31.2 ps, 252.5 ps | `make check_clock` |
| Scan | 16 chains, full scan | 16 chains, 11,416 flip-flops | `make scan_check` |
| No control output unknown after reset | none | none | `make xcheck` |
| DRC and LVS | no error beyond a stock block's | 0, pass | sign-off drc, lvs |
| Mutants, coverage | 85% and 70%; 90% | 29 of 30, 18 of 20; 99.7% lines | sign-off mutants, coverage |

IR figures rest on the register-file and sensor power that the requirements
state, and timing through the register files rests on their typical-only
view, so both are estimates.

## Closed and open

Closed: the full-size design at three rate lanes (RTL frozen from commit
51ebc68, outline fixed), its testbench and reference model, constraints for
`func` and `shift`, the flow from synthesis to GDS with scan, clock tree,
routing, ECO and hand-off views, and every target in the table above.

Open:

- **Fault C3** of [doc/design_review.rst](doc/design_review.rst): a
  `RELEASE` written within three `pclk` periods after a core reset alone can
  clear the pause hold in sweep 0. The fix needs an RTL change after freeze,
  with this probe as its reason, and mutant 90 gets its test then.
- **Thin hold margin**: +2.0 ps at FF.
- Three mutants survive; two cannot be seen at any port and one waits for
  the C3 fix ([runs/mutants.rst](runs/mutants.rst)).

## Building

The design builds from this checkout and the installed tools. The tools and
what each step runs are listed in [tools/README.rst](tools/README.rst). The
sign-off command `signoff` is also needed: it is the project's sign-off, and
only its verdict SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks with mutants, synthesis, layout through placement, equivalence of the placed netlist with the RTL, the early sign-off on the placed design, and the floorplan, utilization, scan and four-state checks with their failing cases |
| `make place`, `make route`, `make final` | layout to placement, detailed routing and the ECO database |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, pin order and the sensor views in `build/krosnova_cnm/handoff` |
| `make signoff` | every stage from a clean build to GDS, the whole sign-off, and the project's own measurements |

`build/` is made by the first command. Results of long runs can be kept
elsewhere by making `build` a link before the first build.

## Documents

- [doc/interface.rst](doc/interface.rst): ports, registers and timing, to the cycle
- [doc/plan.rst](doc/plan.rst): the design plan with floorplan, clocking and the derivation of sizes and margins
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/runs.rst](runs/runs.rst): the run table and the record of each run that decided something

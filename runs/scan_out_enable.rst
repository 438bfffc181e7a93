.. ==========================================================================
.. scan_out_enable.rst
.. Runs 71 to 78: release 1.7's models at the scan outputs
.. ==========================================================================

=======================================================
Runs 71 to 78: release 1.7's models at the scan outputs
=======================================================

Release 1.7's own check of its hand-off timing models, which holds each
model within 2.0 ps of flat timing at every port, failed at one port in
runs 59 and 68:

.. code-block:: text

   SS   scan out     setup  scan_out[0]        flat   5521.79  model   5523.87  diff   +2.08  FAIL optimistic

The runs are these. Run 71 writes release 1.7's models with the sign-off's
timer in place of the layout tool, in a scratch folder that was not kept.
Run 72 is ``make r15_final r15_handoff r15_check_handoff_models`` with the
new stage ``13_scan_out_enable``. Run 73 is the sign-off of that layout
with ``--record`` and release 1.7's own checks. Run 74 is ``make
r15_frozen_checks extra_gates``, run 75 CI, run 76 ``make signoff`` on a
clean checkout, run 77 the ``tool:`` row of the extra benches tried again
and run 78 the release bars.

1 Cause
=======

Each scan output leaves the block through an AND2x2 gate
(``scan_out_gate_N``), whose input B is ``scan_en``, and a BUFx2 port
buffer (``scan_out_buffer_N``). Both modes hold ``scan_en`` constant. The
port's path runs from the last register of the chain through input A of
the gate and the buffer.

The sign-off's timer takes the slew at the gate's output from the slowest
of its input arcs, the constant input's included. The layout tool's
timer, which writes the model, leaves that arc out. ``scan_en`` reaches
the 16 gates, five buffers of its tree and one register on one net of
47 to 51 fF driven from the port, so its slew at ``scan_out_gate_0`` is
162 ps falling and 214 ps rising at SS, against 38 ps at input A. The
delay calculation of the sign-off's timer on release 1.7's layout of run
57 in shift mode at SS gives:

.. code-block:: text

   scan_out_gate_0    A v -> Y v  input_net_transition =  37.662  Slew = 14.147  Driver waveform slew = 13.971
   scan_out_gate_0    B v -> Y v  input_net_transition = 162.313  Slew = 20.347  Driver waveform slew = 19.982
   scan_out_buffer_0  A v -> Y v  delay 58.633 ps with 19.982 ps at A (layout tool: 56.351 ps with 13.999 ps)

The port buffer is timed 2.28 ps slower in flat timing than in the model
for that reason alone. With the B-to-Y arcs of the 16 gates disabled in a
scratch session, the flat setup slack at ``scan_out[0]`` became 5524.08
ps against the model's 5523.87 ps (-0.21 ps). The difference is largest
where the gate's load is smallest, so the other scan outputs were within
0.48 to 1.96 ps, and release 1.8's within 1.56 ps.

2 Attempts
==========

Three changes were tried, each on release 1.7's layout of run 57. The
third closes the check.

.. table:: Attempts on the model check at ``scan_out[0]``

   ========================================  =====================  ===============================================
   Change                                    Run                    Result
   ========================================  =====================  ===============================================
   ``scan_out_buffer_0`` at x3, x4 and x4f   a trial after run 59,  2.2 to 2.35 ps optimistic, since the buffer's
                                             not kept               delay still follows its input slew
   Models written by the sign-off's timer    71                     25 of 48 groups pass in ``func`` and 28 of 60
                                                                    in ``shift``; up to 67.9 ps optimistic at
                                                                    ``apb_paddr[7]``, so that writer does not serve
   An enable buffer beside each gate         72                     48 of 48 and 60 of 60 pass; ``scan_out[0]``
                                                                    at -0.22 ps
   ========================================  =====================  ===============================================

3 Stage 13_scan_out_enable (run 72)
===================================

``flow/scan_out_enable.tcl`` runs on release 1.7's routed database
``12_eco``. It finds the 16 gates on the ``scan_en`` net by query and
stops unless each is reached at B. Each gate gets a
``BUFx2_ASAP7_75t_R`` (``scan_out_enable_buffer_N``) driven from
``scan_en``, whose output net ``scan_out_enable_N`` drives the gate's B
alone. The buffers start on their gates, and detailed placement moves
them alone, with every other cell locked, to 0.27 to 0.59 um from their
gates. Fill and decap are removed and placed again. ``scan_en`` and the
16 new nets are rerouted, and the stage stops unless every logic cell of
the start keeps its master, place and orientation and the 16 buffers are
the only new cells.

.. code-block:: text

   buffers added        16
   rerouted nets        17
   router violations    0
   route time           2 s
   run time             85 s
   standard cells       51523

The layout tool's worst slacks are those of ``12_eco`` (setup +31.58 ps
in ``func_slow``, hold +7.02 ps in ``func_fast``). The gate's output slew
in the sign-off's timer is now that of its data input, 14.02 ps at
``scan_out_gate_0`` against 19.98 ps before, and the hand-off models pass
at every port (``make r15_check_handoff_models``):

.. code-block:: text

   SS     scan out             setup       5448.81    5448.15    -0.66  -0.66 scan_out[4]            pass
   TT     scan out             setup       5603.09    5602.82    -0.27  -0.30 scan_out[1]            pass
   FF     scan out             setup       5687.68    5687.46    -0.23  -0.27 scan_out[14]           pass
   models: 48 passed, 0 failed, 3 of the passed flagged, limit 2.0 ps
   models: 60 passed, 0 failed, 3 of the passed flagged, limit 2.0 ps

The three flags in each mode are pessimistic ``apb_paddr`` rows, as in
run 59. ``scan_en`` is
constant in both modes, so no timed path changes. The time from
``scan_en`` to the scan outputs, which no mode times, grows by the
buffer's delay, from 227.6 to 283.2 ps at SS in run 59 to 259.5 to 314.5
ps (``make r15_scan_enable_delay``, run 73).

4 Sign-off (runs 73 and 74)
===========================

Run 73 is ``signoff run signoff/krosnova_cnm_r15.toml -D
build=build/krosnova_cnm_r15 -j 4 --record`` on the layout of run 72, then
the own checks of ``make r15_signoff`` one at a time: ``check_clock``,
``scan_check``, ``xcheck``, ``check_floorplan``, ``measure``,
``check_handoff``, ``report_exceptions`` and its case, ``report_paths``,
``check_floorplan_gate_case`` and ``scan_enable_delay``, each as
``make r15_TARGET``, with ``make r15_equiv_final`` beside the sign-off
(``EQUIVALENT`` on ``pnr/13_scan_out_enable.v``). The proof of the
synthesized netlist, which the stage does not change, was not run again
until run 76. The sign-off gave ``SIGNOFF PASS krosnova_cnm-r15: 28
passed`` and wrote release 1.7's row of ``runs/signoff.csv``.
``runs/reports/scan_out_enable_signoff.rpt`` holds its check lines and
the own checks' figures.

.. table:: Release 1.7 before and after the stage

   ============================================  ==============  ==============
   Figure                                        Run 59          Run 73
   ============================================  ==============  ==============
   Sign-off verdict                              PASS, 28        PASS, 28
   Setup at SS                                   +39.0 ps        +39.0 ps
   Hold at FF, func and shift                    +2.9 ps         +2.9 ps
   Power at TT on the workload                   66.78 mW        66.78 mW
   Static IR drop, VDD and VSS                   1.00%, 0.97%    1.00%, 0.97%
   Clock skew and insertion at SS (own check)    31.9, 266.4 ps  31.9, 266.4 ps
   Cells after layout                            51,507          51,523
   Cell area                                     8,035.6 um2     8,036.7 um2
   Wire length                                   333,915 um      333,925 um
   Mutants caught, all and control               29/30, 18/20    29/30, 18/20
   Hand-off model ports within 2.0 ps of flat    107 of 108      108 of 108
   Own checks                                    all but one     all
   ============================================  ==============  ==============

Every own check passed (exit status 0): the clock check (skew 31.9 ps,
insertion 266.4 ps at SS), the scan shift check through 16 chains and
11,414 scan registers on ``pnr/13_scan_out_enable.v``, the four-state
check on the RTL and that netlist, the floorplan check, the utilization,
SLVT share (3.64%), sensor ring and sensor-pin IR measures, the hand-off
constraints (11 and 15 rows per corner within 1.0 ps), the hand-off models
(48 and 60 rows within 2.0 ps), the abstract (19 of 19), the exception and
path reports with their failing cases, the gate-aware chain trace's
failing case and the ``scan_en`` delays. Setup, hold, power and IR are
those of run 59 to the digit shown.

Run 74: ``make r15_frozen_checks`` found release 1.7's abstract and pin
order equal to release 1.0's, 8 of 8, with the moved-pin case failing as it
must, and ``make extra_gates`` passed 16 of 16 runs, release 1.7's six on
``pnr/13_scan_out_enable.v``.

5 CI, clean build, tool row and release bars (runs 75 to 78)
============================================================

``.ci/run`` in a fresh clone of commit a075b36, with ``HOME`` emptied,
printed ``CI PASS`` in 13 min 57 s (run 75). CI builds no routed layout,
so the new stage runs only in ``make signoff`` and ``make r15_signoff``.

Run 76 is ``make signoff THREADS=4`` on a clean checkout of commit
a075b36 with an empty build folder (1 h 42 min 55 s, beside run 78 for
its last 35 min). It exited with status 0. Both sign-offs gave ``SIGNOFF
PASS`` with 28 passed and their record checks 19 of 19, every own check of
both releases passed, release 1.7's models 48 of 48 and 60 of 60, the
frozen-abstract checks 8 of 8 each and ``make extra_gates`` 16 of 16.
Release 1.7's ``13_scan_out_enable.def`` and ``.v`` equal those of run 72
byte for byte, and its GDS differs only in the time stamps of its 259
library and structure headers. Release 1.8's final DEF and release 1.7's
layout picture equal those of runs 57 and 68. The lock check was not
applicable in the checkout, which has no locked copies beside it.

Run 77 checked a scratch copy of release 1.7's design file with
``ready_lag`` as a thirteenth run with ``signoff run --only
design,bench``. The bench passed its 18 items, and the design check
failed with ``fail bench/runs: 13 runs (at most 12)``, so the row
``extra_bench_runs`` stays.

Run 78 is ``signoff run signoff/krosnova_cnm_r15.toml --release`` on the
build of run 73, with its record in ``runs/signoff.csv``: ``SIGNOFF PASS
krosnova_cnm-r15: 29 passed``, its record check 19 of 19
(``runs/reports/scan_out_enable_release_bars.rpt``).

6 Not checked
=============

- Release 1.8 keeps its layout, whose largest model difference at a scan
  output is 1.56 ps (run 60). Its gates' input B hang on ``scan_en`` as
  release 1.7's did, so the same cause narrows its margin.
- The model written by the sign-off's timer (run 71) was compared and not
  traced further, and its scratch folder was not kept.

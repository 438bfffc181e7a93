.. ==========================================================================
.. releases.rst
.. Krosnova-CNM releases, their changes and figures
.. ==========================================================================

=====================
Krosnova-CNM releases
=====================

Krosnova-CNM is one flat hardened block, ``krosnova_cnm``, in ASAP7 with 18
register-file macros and the thermal and voltage sensor at its centre. The
RTL of release 1.0 is frozen from commit 51ebc68, with one change after the
freeze for fault C3 (commit 1cce22d). The 1.0 sources and layout scripts
keep their behaviour. Each later release is a set of patches and files that
make applies to a copy of earlier sources, and each has its own sign-off
configuration with the locked limits, so one tree rebuilds the database of
every release. Releases 1.5 to 1.8 are new layouts, so the ECO scripts
of releases 1.1 and 1.3 no longer take part in ``make signoff`` and CI,
and run only for those releases (``make release_signoff``). Releases 1.7
and 1.8 are built by the configurations and make targets of releases 1.5
and 1.6, which are rebuilt from a checkout of commit 32ccede. Runs are
numbered in the run table, and the records named below are those of the
runs.

The releases and their sign-off configurations are listed below.

.. table:: Releases

   =======  =====================  =======  ==========================================
   Release  Configuration          Period   Built on
   =======  =====================  =======  ==========================================
   1.0      ``krosnova_cnm``       941 ps   the frozen RTL, from synthesis
   1.1      ``krosnova_cnm-eco1``  941 ps   1.0's routed database, ``eco/eco1``
   1.2      ``krosnova_cnm_1250``  800 ps   1.1's patched sources with ``grade1250``,
                                            on 1.0's outline, pins and floorplan
   1.3      ``krosnova_cnm-eco2``  941 ps   1.1's routed database, ``eco/eco2``
   1.4      ``krosnova_cnm_1250``  800 ps   1.2's sources with the area changes, on a
                                            new layout in the same slot
   1.5      ``krosnova_cnm-r15``   941 ps   1.1's patched sources with 1.3's bench,
                                            ``status.patch`` and ``crossing``, on a new
                                            layout in the slot
   1.6      ``krosnova_cnm_1250``  800 ps   1.4's sources with ``crossing``, on a new
                                            layout in the slot
   1.7      ``krosnova_cnm-r15``   941 ps   1.5's sources with
                                            ``withdrawn_release.patch``, on a new
                                            layout in the slot that ends with
                                            ``13_scan_out_enable``
   1.8      ``krosnova_cnm_1250``  800 ps   1.6's sources with
                                            ``withdrawn_release.patch``, on a new
                                            layout in the slot
   =======  =====================  =======  ==========================================

1 Release 1.0
=============

Release 1.0 is the block at 1.0625 GHz, 941 ps at SS, and is commit
e7d548a. Run 7, ``make signoff THREADS=4`` on a clean checkout of it,
rebuilt the layout of run 6 byte for byte and ended with ``SIGNOFF PASS
krosnova_cnm: 29 passed``. ``signoff run signoff/krosnova_cnm.toml -j 4
--release`` on the same build passed as well (record ``release``). Runs 9,
18, 23 and 27 signed it off again from clean checkouts of later commits,
each with its record check passing against the row of run 6.

The main figures are listed below. Record ``closure`` gives the rest.

.. table:: Release 1.0, runs 6 and 7

   ===================================  ==================================
   Figure                               Value
   ===================================  ==================================
   Setup slack, ``func``, SS            +29.5 ps
   Hold slack, FF                       +8.3 ps
   Cells after synthesis                44,486
   Standard cells                       51,552
   Die                                  24,914.3 um2 (192.24 x 129.60 um)
   Start utilization, core              50.36%, 187.92 x 125.28 um
   SLVT share                           3.78%
   Power at TT, workload (estimate)     67.0 mW
   Static IR drop, VDD and VSS          0.93%, 0.87% (estimate)
   Clock skew and insertion, SS         25.5 ps, 256.8 ps
   ===================================  ==================================

``make handoff`` writes the views of release 1.0 into
``build/krosnova_cnm/handoff``: the GDS, the abstract, the pin order, the
netlist, stand-alone constraints for each mode and corner, the timing model
and the SPEF for each corner, and the sensor views. Each timing model here
and in later releases is written in a session with its corner alone
loaded. The integration notes list every file and the measured figures that
integration needs, each with its run.

The make targets of release 1.0 are listed below.

.. table:: Targets of release 1.0

   ====================================  ====================================================
   Target                                What it does
   ====================================  ====================================================
   ``place``, ``route``, ``final``       layout to placement, detailed routing and the final
                                         database
   ``handoff``                           the hand-off views
   ``check_handoff``                     the hand-off constraints against the sign-off's
                                         port slack, the models against flat timing, the
                                         abstract against the floorplan
   ``report_paths``                      the twenty worst hold and setup paths
   ``report_exceptions``                 the endpoints of every timing exception
   ``level_signoff``                     the sign-off of ``signoff/krosnova_cnm.toml``,
                                         with the hand-off and the own checks
   ====================================  ====================================================

Release 1.0 leaves these items open.

- Fault F1 of the design review. ``CORE_READY`` waits also for a
  ``SWEEP_COUNT`` snapshot taken with the core ready, so when a snapshot is
  in flight as the core becomes ready it can rise up to one status transfer
  later than the three ``pclk`` periods of interface 4.2. The bench's runs
  at 941 ps don't reach the case. The grade and release 1.3 fix it.
- Three mutants survive in every configuration, and none can be seen at
  any port (record ``mutants``).
- The timing models are pessimistic on the APB address inputs (record
  ``handoff``), and the abstract and the models have not been read in a
  chip.

2 Release 1.1
=============

Release 1.1 is a functional ECO on the routed layout of release 1.0. The
temperature alarm gains a fixed hysteresis of 64 codes, and every
``scan_out`` is gated by ``scan_en``, which removes the false path to
``scan_out`` in ``func`` (interface 7). The changes are patches in
``eco/eco1`` that make applies to a copy of the sources in
``build/krosnova_cnm/eco1/src``, and an ECO stage on the final 1.0
database (record ``eco1``).

Run 8, ``make eco1_signoff`` at commit 6f0edce, wrote the row of
``krosnova_cnm-eco1``, and the release bars passed on its build. Release
1.1 is commit 83df9e7. Run 9, ``make signoff THREADS=4`` on a clean
checkout of it, ended with ``SIGNOFF PASS`` for ``krosnova_cnm`` and
``krosnova_cnm-eco1`` (29 and 30 passed), and its layouts equal those of
run 8 byte for byte. The figures of 1.1 are listed beside the grade's in
section 3.5.

``make eco1_handoff`` writes the views of release 1.1 into
``build/krosnova_cnm/eco1/handoff``, with a timing model of shift mode for
each corner besides. The abstract and pin order of 1.1 are those of 1.0,
so integration replaces only the GDS, netlist, SPEF, timing models and
constraints.

The make targets of release 1.1 are listed below.

.. table:: Targets of release 1.1

   ====================================  ====================================================
   Target                                What it does
   ====================================  ====================================================
   ``eco1_sources``                      the sources of 1.1 patched into
                                         ``build/krosnova_cnm/eco1/src``
   ``eco1_bench``                        their lock, design, bench, coverage and mutant
                                         checks
   ``eco1_layout``                       the ECO stage on the final 1.0 database
   ``eco1_equiv``                        the equivalence of its netlist with the patched RTL
   ``eco1_handoff``                      the hand-off views, with shift-mode models
   ``check_eco1_handoff``                the checks of ``check_handoff``, and the abstract
                                         and pin order against those of 1.0
   ``eco1_signoff``                      the sign-off of ``signoff/krosnova_cnm_eco1.toml``,
                                         with the hand-off and the own checks
   ====================================  ====================================================

Release 1.1 keeps fault F1 and the open items of release 1.0. Besides, the
exact ``sens_clk`` edge at which a code is stored, and a code stored at the
edge that captures a new sensor set, are not checked by a run, and the
gated scan outputs at ``scan_en`` = 0 rest on the equivalence proofs
(record ``eco1``, section 8). A chip that takes 1.1 can take release 1.3
in its place (integration notes, section 10).

3 Release 1.2
=============

Release 1.2 is the 1,250 MHz grade ``krosnova_cnm_1250``, the block of
release 1.1 with ``clk`` at 800 ps at SS. It serves a second product that
takes the same block in the same slot, with the same ports, pin order,
outline, register files, sensor and function to the cycle (interface 8).
Release 1.2 is commit a0743b8 (runs 23 and 24, record ``grade``).

.. figure:: ../runs/grade_layout.png

   Layout of the grade, written by ``flow/finish.tcl`` (run 17, equal in
   runs 18 and 23)

3.1 Sources and layout
----------------------

The grade's sources are release 1.1's patched copy with the files of
``grade1250`` put in place by make into ``build/krosnova_cnm_1250/src``
(plan 12). The files are listed below.

.. table:: Files of the grade

   ===============================  =========================================================
   File                             Change
   ===============================  =========================================================
   ``rtl/cnm_rate_lane.sv``         The rate lane retimed for 800 ps. The class
                                    configuration is sampled at stage 4 as before and used
                                    at stage 5, each product ``Kp * e`` and ``Ki * e``
                                    takes two stages, the clamp bounds are compared beside
                                    the integral's add, ``J'`` is compared beside its
                                    subtraction, and the divider retires one quotient bit
                                    a stage. The delay line gives up the six added stages,
                                    so every event keeps its edge.
   ``rtl.patch``                    The package constant ``RATE_WRITE_STAGE``, from which
                                    the lane's write and divider input and the engine's
                                    state write address are derived.
   ``status.patch``                 ``CORE_READY`` from its synchronized flag alone, which
                                    fixes fault F1. After an APB reset, waiting also for a
                                    status snapshot made it lag the core by a whole
                                    transfer, beyond the three ``pclk`` periods of
                                    interface 4.2.
   ``constraints.patch``            ``clk`` at 800 ps, with the reset and crossing bounds
                                    written as the period.
   ===============================  =========================================================

The grade's design description is 1.1's with only the ``clk`` period and
the changed modules replaced (``scripts/grade_design.py``), so its twelve
runs are 1.1's. Its layout is release 1.0's flow on 1.0's outline,
floorplan, macro placement, power grid and clock tree, with the scan
outputs gated in the flow and the pins copied from 1.0's layout.
``make grade_handoff`` writes its views into
``build/krosnova_cnm_1250/handoff`` from its final layout, with timing
models of both modes for each corner. ``make grade_check_handoff`` and
``make grade_frozen_checks`` check them, the last against 1.0's abstract
and pin order. Integration notes, section 9, gives what integration
changes to use the grade.

The make targets of the grade are listed below.

.. table:: Targets of the grade

   ==========================================  ==============================================
   Target                                      What it does
   ==========================================  ==============================================
   ``grade_sources``                           the grade's sources and design description in
                                               ``build/krosnova_cnm_1250/src``
   ``grade_ci_bench``                          their lock, design, bench, coverage and mutant
                                               checks, with the grade's extra bench
   ``grade_place``, ``grade_final``            the grade's layout to placement and to the
                                               final database in ``build/krosnova_cnm_1250``
   ``grade_TARGET``                            ``TARGET`` of the flow on the grade, such as
                                               ``grade_equiv``, ``grade_equiv_final``,
                                               ``grade_check_handoff`` or
                                               ``grade_report_setup_classes``
   ``grade_handoff``                           the grade's hand-off views
   ``grade_frozen_checks``                     the abstract and pin order against release
                                               1.0's, with its failing case
   ``grade_signoff``                           the grade from its sources to GDS, its
                                               hand-off, the sign-off of
                                               ``signoff/krosnova_cnm_1250.toml`` and every
                                               own check
   ``trace_compare``, ``trace_compare_case``   the grade's RTL and 1.1's with
                                               ``grade1250/status.patch`` under the twelve
                                               bench runs at 941 and 800 ps, every output
                                               port compared at every edge of its clock. The
                                               case, which must fail, compares release 1.1
                                               without ``status.patch`` and cut, unfinished
                                               and missing runs
   ``loop_trace``, ``loop_trace_case``         the closed-loop run of the grade at 941 and
                                               800 ps and of 1.1 at 941 ps with a probe of
                                               its start, the marker's draws and its sweeps,
                                               and the report of the cause of the two figures
   ``commit_landing``                          where each core command of the bench lands in
                                               its sweep, for every run of every
                                               configuration (a report)
   ``reset_hold_case``                         the bench with ``sens_rst_n`` released before
                                               ``reset_hold``'s sensor traffic, whose
                                               assertion must fail
   ==========================================  ==============================================

3.2 Sign-off
------------

Run 17, ``make grade_signoff SIGNOFF_ARGS=--record`` at commit ae62a0e,
wrote the grade's row of ``runs/signoff.csv``. Setup slack at SS is +28.3
ps in ``func`` and +4.0 ns in ``shift``. The worst setup path is the clamp
of ``J + I + P`` in stage 8 of a rate lane. Hold slack at FF is +3.5 ps in
``shift`` (a ``scan_in`` path) and +5.0 ps in ``func``. Runs 18 and 23
rebuilt the grade from its sources on a clean checkout and gave every
figure of run 17 again. Since run 23 the testbench's twelve runs pass at
800 ps on the grade's RTL and on its synthesized and final netlists.

The grade's sign-off stayed open after run 18, because the testbench's
``reset_hold`` run sent two core commands without the commit window of the
other runs, and at 800 ps one of them landed inside the window in which the
sweep that takes it is undefined (fault F2, section 3.3).

Run 23, ``make signoff THREADS=4`` on a clean checkout of commit a0743b8,
gave ``SIGNOFF PASS`` for ``krosnova_cnm``, ``krosnova_cnm-eco1`` and
``krosnova_cnm_1250`` with the figures of that row, and every own check of
the three passed. Run 24, the sign-off's release bars on run 23's build,
ended with ``SIGNOFF PASS krosnova_cnm_1250: 29 passed``.

In runs 18 and 23 every own check of the grade passed: utilization against
its derived bound, SLVT share, sensor ring and sensor-pin IR, clock skew
and insertion against the period, the scan shift check through all 16
chains, the four-state check, the floorplan check with its gate-aware chain
trace, the exception report with its failing case, the hand-off constraints
and models against flat timing, and the abstract and pin order against
release 1.0's. The excerpts ``grade_*`` in ``runs/reports`` hold their
reports.

3.3 The testbench's run reset_hold
----------------------------------

In runs 17 and 18, at 800 ps, the run ``reset_hold`` failed by the
reference model's own stimulus check, with the line below.

.. code-block:: text

   STIMULUS commit at 4023.217 ns lands 4.183 ns before sweep 5

The command was the first ``COMMIT_CORE`` of the run's sensor-reset half.
The bench wrote it directly to a core out of reset, without the commit
window through which every other run sends its core commands, so its
landing followed the ``clk`` period. It landed 24.3 periods before the
sweep start at 941 ps and 5.2 at 800 ps (run 19).

Commit ea57e81 sends that half's ``COMMIT_CORE`` and ``RELEASE`` through
the window and asserts that its traffic still completes while
``sens_rst_n`` is low. The core-reset half, sent while ``rst_n`` is low,
stays as it was. Nothing else in the bench changes, and
``eco/eco1/tb.patch`` only follows the new line numbers. ``reset_hold`` now
passes with no stimulus line at 941 ps on releases 1.0 and 1.1 and at 800
ps on the grade (run 20). Every other core command that the bench sends
without the window was read, and record ``reset_hold`` lists each with the
reason why its sweep doesn't matter, and the whole diff.

3.4 The grade against release 1.1 by trace
------------------------------------------

``make trace_compare`` runs the grade's RTL and release 1.1's RTL with
``grade1250/status.patch`` under the same twelve bench runs at the same
period, at 941 ps and at 800 ps. It records every output port at every
rising edge of its own clock and requires the traces to be equal. In run
21 (commit a520064) all twelve runs are equal at both periods. The
comparison fails on release 1.1 without ``status.patch`` at 800 ps, where
fault F1 moves ``CORE_READY`` on ``apb_prdata``, and on a cut trace, an
unfinished run and a missing run.

``make loop_trace`` traces the closed-loop figure. The grade's RTL settles
in 25 sweeps at 941 ps, as release 1.1 does, and in 37 at 800 ps (run 21).
The bench's APB writes are timed in ns. At 800 ps they end at ``clk`` edge
866 instead of 694, and the loop starts one sweep later. Each of its sweeps then meets
other draws of the marker's random generator, which follows the edge count
from reset. The first marks come in the loop's twelfth sweep, 35 of 131
departures at 941 ps against 27 at 800 ps, and there the two loops part
(record ``grade``, sections 12 and 13).

3.5 Targets against release 1.1
-------------------------------

The grade's figures are listed below beside those of release 1.1. Figures
of 1.1 come from run 8 (record ``eco1``), with those of the floorplan and
placement from release 1.0 (run 6). Figures of the grade come from run 23,
whose sign-off gave every figure of runs 17 and 18 again, and from its own
checks in runs 18 and 23.

.. list-table:: Targets and results, release 1.1 and the grade
   :header-rows: 1
   :widths: 24 20 18 22 16

   * - Target
     - Required
     - Release 1.1
     - Grade
     - Check
   * - Setup slack at SS, 0.63 V, 100 C, 5% OCV
     - >= 0 at 941 ps (1.1) and 800 ps (grade)
     - +29.5 ps ``func``, +4.0 ns ``shift``
     - +28.3 ps ``func``, +4.0 ns ``shift``
     - sign-off slack
   * - Hold slack at FF (and SS, TT)
     - >= 0
     - +8.4 ps
     - +3.5 ps ``shift`` (``scan_in``), +5.0 ps ``func``
     - sign-off slack
   * - Placed timing within 5% of the period
     - -40 ps at 800 ps
     - n/a
     - -6.70 ps, ideal clocks (run 17)
     - layout report
   * - APB and sensor clocks
     - 100 MHz, 50 MHz, asynchronous
     - timed, crossings clean
     - timed, crossings clean
     - sign-off slack, crossings
   * - Uncertainty, setup and hold
     - 28 ps, 8 ps
     - as required
     - as required
     - sign-off sdc
   * - Budgets, west input, east output, APB
     - 380 ps, 470 ps, 4.5 ns
     - met
     - met
     - sign-off sdc, slack
   * - Mark latency, equal for every packet
     - at most 4 cycles, spread 0
     - 4 cycles, spread 0
     - 4 cycles, spread 0
     - bench goals
   * - Records accepted a cycle
     - 6
     - 6.0
     - 6.0
     - bench goals
   * - Standard cells
     - about 50,000
     - 51,598 placed
     - 48,225 counted by sign-off (buffers and ties aside), 55,909 after
       the ECO stage
     - sign-off size, layout report
   * - Outline fixed at RTL freeze
     - die 24,914 to 24,915 um2
     - 24,914.3 um2 (192.24 x 129.60 um)
     - the same
     - sign-off goals
   * - Start utilization, aspect ratio
     - 50%, 1.5 : 1
     - 50.36%, core 187.92 x 125.28 um
     - 53.72% on the same core (open)
     - ``make check_utilization``
   * - Pins and abstract
     - grade equal to 1.0
     - equal
     - equal
     - ``make grade_frozen_checks``
   * - Signal and supply layers
     - M1 to M7, M8 and M9 for power
     - as 1.0
     - as 1.0
     - sign-off routing
   * - SLVT share
     - at most 35%
     - 3.78%
     - 4.59%
     - ``make check_vt_share``
   * - Static IR drop per rail (estimate)
     - at most 3%
     - 0.93% VDD, 0.87% VSS
     - 0.81% VDD, 0.88% VSS
     - sign-off ir
   * - IR drop at the sensor pins (estimate)
     - at most 1.5%
     - 0.083% VDD, 0.036% VSS
     - 0.087% VDD, 0.038% VSS
     - ``make check_sensor_ir``
   * - Sensor ring
     - no cell within 4 um, no M1 to M4 signal over it
     - 0 cells, 0 shapes
     - 0 cells, 0 shapes
     - ``make check_sensor_ring``
   * - Clock skew and insertion at SS (plan)
     - 40 ps (5% of 800 ps), 300 ps
     - 25.5 ps, 256.8 ps
     - 29.4 ps (3.7%), 266.3 ps
     - ``make check_clock``
   * - Scan
     - 16 chains, full scan
     - 16 chains, 11,416 flip-flops
     - 16 chains, 13,235 flip-flops
     - ``make scan_check``
   * - Control outputs unknown after reset
     - none
     - none
     - none (RTL and final netlist)
     - ``make xcheck``
   * - Equivalence with the RTL
     - proved
     - sign-off equiv, ``make eco1_equiv``
     - sign-off equiv and rtl, ``make grade_equiv`` (placed) and
       ``grade_equiv_final`` (final)
     - equivalence checker
   * - DRC and LVS
     - no error beyond a stock block's
     - 0, pass
     - 0, pass
     - sign-off drc, lvs
   * - Testbench at the period
     - 12 runs pass
     - 12 of 12
     - 12 of 12
     - sign-off bench
   * - Output traces equal to release 1.1's
     - to the cycle, but fault F1
     - n/a
     - 12 of 12 runs at 941 and at 800 ps (run 21)
     - ``make trace_compare``
   * - Mutants caught, coverage
     - 85% and 70%, 90%
     - 29 of 30 and 18 of 20, 99.7% of lines
     - 29 of 30 and 18 of 20, 100% of lines and branches
     - sign-off mutants, coverage
   * - Power at TT on the workload (estimate)
     - reported
     - 67.0 mW, 43.6 mW of it in the macros
     - 76.4 mW
     - sign-off power
   * - Hand-off constraints against sign-off
     - within 1 ps a port group
     - 0.00 ps
     - 0.00 ps, every group, both modes, three corners
     - ``make check_handoff``

IR figures rest on the register-file and sensor power that the
requirements state, and timing through the register files rests on their
typical-only view, so both are estimates.

3.6 Closed and open
-------------------

Release 1.2 closed these items:

- the grade's plan, with its budget from the 1.0 layout, and its review
  before the RTL (findings G1 to G5 and P1 to P7)
- the retimed rate lane, with the write stage derived from one package
  constant
- the grade's constraints, with the reset and crossing bounds at the
  ``clk`` period, and ``make report_exceptions`` failing on a bound longer
  than the faster clock's period
- the layout on 1.0's outline, pins, floorplan, grid and clock tree, with
  the gated scan outputs and their port buffers made in the flow, and setup
  at +28.3 ps at 800 ps (runs 17 and 23)
- the grade's hand-off
- ``check_floorplan`` following each chain through its scan output gate, on
  the 1.1 ECO layout and on the grade
- an extra bench of the grade (five runs) for the rate update's limits, the
  retimed write stage, the sweep edge, commits just before a sweep and the
  repeated status snapshot
- the ``reset_hold`` run with its sensor-reset commands in the commit
  window, in the bench of all three configurations (fault F2)
- the grade's output traces equal to release 1.1's with ``status.patch`` in
  all twelve runs at both periods, and the closed-loop figure traced to its
  cause (run 21)
- the grade's sign-off with every check of the command passing (run 23)

These items stay open:

- The grade starts at 53.72% utilization against the specification's 50%
  (runs 18 and 23), because the outline is the slot's, fixed at 1.0's RTL
  freeze, and the retiming adds 1,819 flip-flops (run 12). ``make check_utilization`` holds the
  grade to its derived bound of 53 to 55% (plan 12.3). This is the row
  ``grade_start_utilization`` of ``signoff/pending``.
- Hold at FF is +3.5 ps (a ``scan_in`` path in shift mode) and +5.0 ps in
  ``func`` (an ``arr_bytes`` input, runs 18 and 23), thinner than 1.0's
  +8.3 ps (run 6). Both are
  input paths whose margin rests on the budgets' driving cell and the
  chip's clock balance.
- ``scan_en`` reaches the scan outputs in up to 1,327.7 ps at SS (run 18),
  against 972.8 ps in release 1.1 (run 8), so the tester waits 1.4 ns after raising it
  (integration notes, section 9).
- The closed-loop run settles in 37 sweeps at 800 ps, against 25 at 941
  ps (run 21), within the bench's bound of 40. Section 3.4 traces the difference to
  the loop's start edge and the marker's draws, and the figure at 800 ps is
  still the nearer to the bound.
- One core command of the testbench's ``apb_map`` run stays outside the
  commit window, because it must wait on a transfer in flight. It lands
  52.7 ``clk`` periods before a sweep start at 800 ps, the nearest of any
  (run 21), and by the window's bound stays clear of the undefined window
  for any period above 0.71 ns (record ``reset_hold``, section 4).
- The surviving mutants, the models' pessimism on the APB address inputs
  and the unread views of release 1.0 apply to the grade too.

4 Release 1.3
=============

Release 1.3 fixes fault F1 in the 1,062.5 MHz block by a metal-only ECO on
release 1.1's layout, as a block owner does once masks are made (record
``eco2``). ``STATUS.CORE_READY`` is the synchronized ready flag alone, so
it lags the core by at most three ``pclk`` periods in every case
(interface 9). The layout is 1.1's with one gate input moved from one net
to another. Every cell, fill and decap included, keeps its master and
place, and only the masks of M2 to M5 and V1 to V4 change. Release 1.3 is
the code of commit 637b89e, to which run 27 gave ``SIGNOFF PASS``, with the order of the
own checks of commit ebdd814.

4.1 Change
----------

In 1.1's netlist the snapshot bit's register and the flag's register each
drive their complement into one OR2 gate and the next scan flop. The
change consists of the parts listed below.

.. table:: Parts of release 1.3

   ===================================  =========================================================
   Part                                 Content
   ===================================  =========================================================
   ``eco/eco2/rtl.patch``               ``CORE_READY`` from its flag alone, applied by make to a
                                        copy of 1.1's patched sources in
                                        ``build/krosnova_cnm/eco2/src``. The link keeps the
                                        snapshot bit, because its held copy still starts a
                                        snapshot in 1.1's layout.
   ``flow/eco2.tcl``                    Stage 14 on 1.1's final database. It finds both nets
                                        by query, moves the OR2's snapshot input to the flag's
                                        net, keeps the scan load, reroutes the two nets and
                                        stops if any cell changed.
   ``eco/eco2/tb.patch``                The bench run ``ready_lag``, which releases
                                        ``presetn`` at 34 ``clk`` offsets around S0, so that a
                                        snapshot is in flight as the core becomes ready.
   ``signoff/krosnova_cnm_eco2.toml``   ``krosnova_cnm-eco2``, with the locked limits of
                                        ``krosnova_cnm``, the frozen start at 1.1's final
                                        layout keeping base layers, pins, pin order, outline,
                                        clock tree and placement, and goals of no cell added,
                                        removed, resized or moved and at most 10 nets rerouted
                                        (2 for the rewire, 8 for neighbours).
   ===================================  =========================================================

``make eco2_handoff`` writes the views of release 1.3 into
``build/krosnova_cnm/eco2/handoff``, and ``make check_eco2_handoff`` checks
them and holds the abstract and pin order to 1.1's. A chip that takes 1.1
replaces the GDS, netlist, SPEF, timing models and constraints
(integration notes, section 10).

4.2 Checks and figures
----------------------

The items of release 1.3 are listed below. Figures come from runs 25
(``signoff run signoff/krosnova_cnm_eco2.toml --record``) and 26 (``make
eco2_checks`` and the comparisons with 1.1) on the working build, whose
1.0 and 1.1 layouts are those of run 23. Run 27 gave them again from a
clean build, with the DEF files of the four layouts equal byte for byte.

.. list-table:: Items of release 1.3, runs 25 and 26
   :header-rows: 1
   :widths: 26 16 30 28

   * - Item
     - Required
     - Release 1.3
     - Check
   * - Cells added, removed, resized, moved
     - 0
     - 0, 0, 0, 0
     - sign-off frozen, goals
   * - Base layers, pins, pin order, outline, clock tree, placement
     - as 1.1
     - 0 changes each
     - sign-off frozen
   * - Nets rerouted
     - at most 10
     - 2
     - sign-off goals
   * - Masks that change
     - metal and via only
     - M2 to M5, V1 to V4
     - ``make compare_masks``
   * - Setup at SS, hold at FF
     - >= 0
     - +29.5 ps, +6.1 ps, against +29.5 ps, +8.4 ps in 1.1
     - sign-off slack
   * - Equivalence
     - proved
     - sign-off equiv (resynthesized 1.3 RTL) and rtl, ``make eco2_equiv``
     - equivalence checker
   * - Testbench
     - 12 runs and ``ready_lag``
     - 12 of 12 at 941 ps, ``ready_lag`` on the RTL and the synthesized and
       final netlists
     - sign-off bench, gatesim, ``make ready_lag``
   * - ``ready_lag`` on release 1.1
     - fails
     - 40 mismatches on ``CORE_READY`` at 941 ps, the first being ``STATUS
       bit 0 is 0, expected 1``
     - ``make ready_lag_case``
   * - Output traces against the grade
     - equal
     - 13 of 13 runs at 941 and at 800 ps
     - ``make trace_compare_eco2``
   * - Mutants caught, coverage
     - 85% and 70%, 90%
     - 29 of 30 and 18 of 20, 99.7% of lines
     - sign-off mutants, coverage
   * - Abstract and pin order
     - as 1.1
     - equal
     - ``make check_eco2_handoff``
   * - Timing models against 1.1's
     - within 2 ps
     - 48 and 60 rows, all within 2 ps
     - ``make eco2_models_against_eco1``

The only timing path that the rewire moves is the scan hold path from the
snapshot bit's register to the next scan flop, whose route got shorter. It
is at +6.1 ps at FF, now the block's worst hold path, against +8.4 ps for
the worst in 1.1. Setup is unchanged at +29.5 ps. Release 1.3 keeps every
cell, the placement and the clock tree of 1.1. Its own checks of SLVT
share, sensor ring, sensor-pin IR and the clock passed in runs 26 and 27,
and the sign-off's IR check in runs 25 and 27, but only 1.1's figures of
these are recorded (section 3.5).

4.3 Sign-off runs
-----------------

Run 27, ``make signoff THREADS=4`` on a clean checkout of commit 637b89e,
gave ``SIGNOFF PASS`` for ``krosnova_cnm``, ``krosnova_cnm-eco1``,
``krosnova_cnm_1250`` and ``krosnova_cnm-eco2``, each with its record
check passing. Every own check of the four passed, but two of them, the
hand-off cases of 1.1 and 1.3, passed only when run again in that build
(run 31). Run 27 had started them before the model checks whose output they
read, and commit ebdd814 runs each release's own checks in order. Run 30,
the sign-off's release bars on ``krosnova_cnm-eco2`` in run 27's build,
ended with ``SIGNOFF PASS`` (30 passed).

The make targets of release 1.3 are listed below.

.. table:: Targets of release 1.3

   ==========================================  ==============================================
   Target                                      What it does
   ==========================================  ==============================================
   ``eco2_sources``                            the sources of 1.3 patched into
                                               ``build/krosnova_cnm/eco2/src``
   ``eco2_bench``                              their lock, design, bench, coverage and mutant
                                               checks, with ``ready_lag`` as an extra bench
   ``eco2_layout``                             stage 14, the rewire on 1.1's final database
   ``eco2_equiv``                              the equivalence of its netlist with the 1.3
                                               RTL
   ``ready_lag``, ``ready_lag_case``           ``ready_lag`` on 1.3's RTL, synthesized and
                                               final netlists. The case runs it on 1.1's RTL
                                               and must fail on ``CORE_READY``
   ``compare_masks``, ``compare_masks_case``   1.3's GDS against 1.1's layer by layer,
                                               failing if a layer below M1 differs. The case
                                               moves one cell and must fail
   ``eco2_handoff``                            1.3's hand-off views
   ``check_eco2_handoff``                      the hand-off checks, with the abstract and pin
                                               order against 1.1's
   ``eco2_models_against_eco1``                1.3's timing models against 1.1's
   ``eco2_timing_table``                       setup and hold of every mode and corner of 1.3
                                               against 1.1, with the worst paths through the
                                               rerouted nets
   ``trace_compare_eco2``                      1.3's RTL against the grade's under 1.3's
                                               bench, its twelve runs and ``ready_lag``, at
                                               941 and 800 ps
   ``eco2_signoff``                            the sign-off of
                                               ``signoff/krosnova_cnm_eco2.toml``, with the
                                               hand-off and the own checks
   ==========================================  ==============================================

4.4 Closed and open
-------------------

Release 1.3 closed these items:

- fault F1 in the 1,062.5 MHz block, as a metal-only ECO on 1.1's layout
  with no cell added, removed, resized or moved
- the bench run ``ready_lag``, which reaches the fault at 941 ps, failing on
  1.1 and passing on 1.3's RTL and netlists
- the proofs of the final netlist against the resynthesized 1.3 RTL and the
  1.3 RTL
- the mask comparison with its failing case
- the timing table of 1.3 against 1.1
- 1.3's hand-off, with its abstract and pin order equal to 1.1's and its
  models within 2 ps of 1.1's
- the trace comparison of 1.3 against the grade under 1.3's bench
- the sign-off of all four configurations on one clean build (run 27)

These items stay open:

- The sign-off's bench and gate-level checks take at most twelve runs,
  which 1.1's design file already holds, so ``ready_lag`` runs there as an
  extra bench for coverage and mutants alone. ``make ready_lag`` stands in
  for its runs on the netlists, from one start each where the sign-off
  would take four. This is the row ``eco2_ready_lag_runs`` of
  ``signoff/pending``, a fault of the tool.
- Release 1.3 leaves the snapshot bit's register,
  ``u_sync.u_core_status.dst_data[32]``, without a functional load, as a
  metal-only change must. Both sign-off proofs list it as only in the final
  netlist and judge neither its clock nor its reset. ``make eco2_equiv``
  holds it on both sides, and the scan shift check passes a chain through
  it. This is the row ``eco2_unloaded_register`` of ``signoff/pending``, a
  fault of the tool.
- Hold at FF is +6.1 ps (runs 25 and 27), on the scan path from the
  snapshot bit's register, whose net lost its functional load and part of
  its route.
- Run 27 predates the order of the own checks of commit ebdd814, and its
  two hand-off case targets passed on their second run (run 31). Run 40,
  a whole clean ``make signoff`` at commit b33d07f, passed them on their
  first run with the same layout of release 1.3.
- The offsets of ``ready_lag`` at which a snapshot is in flight come from a
  probe outside the repository. The run's checked results are the bench's
  own verdicts.
- The surviving mutants, the models' pessimism on the APB address inputs
  and the unread views of release 1.0 apply to release 1.3 too.

5 Release 1.4
=============

Release 1.4 is the grade ``krosnova_cnm_1250`` with its area and power
recovered in the same slot: same ports, pin order, outline, register
files, sensor, clock period and function to the cycle as release 1.2, on a
new layout. It starts at 50.04% of the core against release 1.2's 53.72%
(plan 12.5, record ``grade_area``). Once the grade's sources changed for
it, release 1.2 is rebuilt from a checkout of its release commit a0743b8.

5.1 Changes
-----------

The rate lane goes back to release 1.0's stages with the divider at one
quotient bit a stage, so it is release 1.1's lane with ``DIVIDE_STEP`` 1.
The drain's held words and the write-first words of the 14 counter and
probability register files are clocked through clock gates in place of
enable multiplexers, and synthesis runs at high effort. Each change is one
commit, listed below with its synthesis (run 33).

.. table:: Changes of release 1.4

   ======  =========  ================================================  ==========  =========
   Change  Commit     What                                              Flip-flops  Cell area
                                                                                    um2
   ======  =========  ================================================  ==========  =========
   A       041d75a    class set selected and used at stage 4            -510        -138.3
   B       353dfbf    products in one stage                             -567        -307.0
   C       a789bf7    limit rates beside the range test at stage 7      -252        -88.4
   D1      564ff7b    clock gate for the drain's held words             0           -118.1
   D2      d723705    clock gates for the write-first words             0           -122.6
   E       e5105f1    synthesis at high effort (``tools/``)             0           -90.8
   ======  =========  ================================================  ==========  =========

5.2 Figures
-----------

Release 1.4 is commit b33d07f. Run 40, ``make signoff THREADS=4`` on a
clean checkout of it, gave SIGNOFF PASS for all four configurations, the
grade with 29 passed and its record check 19 of 19 against the row of run
38, and run 41 passed the release bars on that build (29 passed). The
figures of release 1.4 are those of run 38 (``make grade_signoff
SIGNOFF_ARGS=--record`` at commit beefd3b), which run 40 gave again with
the same layout, beside release 1.2's of run 27.

.. table:: Release 1.4 against release 1.2

   ============================================  ==============  ==============
   Figure                                        Release 1.2     Release 1.4
   ============================================  ==============  ==============
   Cells after synthesis                         48,399          42,049
   Flip-flops                                    13,235          11,906
   Start utilization (target 49% to 51%)         53.72%          50.04%
   Cells after layout                            55,909          49,491
   Setup at SS, func                             +28.3 ps        +24.3 ps
   Hold at FF, func and shift                    +5.0, +3.5 ps   +11.1, +11.1 ps
   Power at TT on the workload                   76.41 mW        69.67 mW
   Clock skew and insertion at SS (sign-off)     12.9, 244.6 ps  21.1, 250.5 ps
   Static IR drop (estimate)                     0.88%           1.22%
   Wire length                                   346,821 um      317,582 um
   Coverage, lines and branches                  100%, 100%      100%, 100%
   Mutants caught, all and control               29/30, 18/20    29/30, 19/20
   Sign-off                                      29 passed       28 passed
   ============================================  ==============  ==============

Output traces of the grade's RTL equal release 1.3's under all eighteen
bench runs at 800 and 941 ps (``make trace_compare_grade``, run 37), and
``make trace_compare`` against release 1.1 with ``grade1250/status.patch``
passes at both periods. The abstract and pin order equal release 1.0's,
and so release 1.2's (``make grade_frozen_checks``).

5.3 Open
--------

- Mutants 9 and 90 survive in release 1.4, as in every release, both
  outside the changed logic.
- The static IR drop rose from 0.88% to 1.22% of the supply, inside the
  3% limit. Its cause was not traced.
- No proof pairs the new lane's stages with release 1.1's lane. The
  traces and the extra bench's ``rate_limits`` run cover it by simulation.

6 Releases 1.5 and 1.6
======================

Release 1.5 is the 1,062.5 MHz block ``krosnova_cnm`` with release 1.3's
function on a new layout, and release 1.6 is the grade of release 1.4.
Both carry the mends of the crossing faults C1 to C4 (design review 6,
record ``crossing``), and both keep the slot of release 1.0: outline, pins,
pin order, register files, sensor and clock period. Each is laid out from
synthesis by the flow of release 1.0 in a make of its own.

6.1 Changes
-----------

The changes are listed below.

.. table:: Changes of releases 1.5 and 1.6

   =========================  ===========================================================
   Change                     What
   =========================  ===========================================================
   ``staged_set.patch``       a core transfer is held off in the sweep-start cycle while
                              a set is staged (C1)
   ``reset_news.patch``       snapshot receivers without reset, the core's reset state
                              held 16 ``clk`` periods (C2 to C4)
   ``constraints.patch``      crossing exceptions without the removed flag
   ``status.patch``           release 1.5 takes 1.3's ``CORE_READY`` change in its
                              clean form, without the unloaded snapshot bit
   scan output buffers        placed under their pins (flow, both releases)
   ``ECO_REPAIR_DESIGN``      the final ECO repairs the scan enable tree's slew (grade)
   =========================  ===========================================================

6.2 Figures
-----------

The figures of release 1.5 come from run 50 (``make r15_signoff
SIGNOFF_ARGS=--record`` at commit 0d1b791 on run 49's layout) and those of
release 1.6 from run 52 (``make grade_signoff SIGNOFF_ARGS=--record`` at
commit e719e33). They are listed below beside releases 1.3 and 1.4.

.. table:: Releases 1.5 and 1.6 against releases 1.3 and 1.4

   ============================================  ==============  ==============  ==============  ==============
   Figure                                        Release 1.3     Release 1.5     Release 1.4     Release 1.6
   ============================================  ==============  ==============  ==============  ==============
   Clock period                                  941 ps          941 ps          800 ps          800 ps
   Cells after synthesis                         n/a             44,493          42,049          41,941
   Start utilization (target 49% to 51%)         50.36%          50.41%          50.04%          49.95%
   Cells after layout                            51,598          51,946          49,491          49,265
   Setup at SS, func                             +29.5 ps        +25.9 ps        +24.3 ps        +25.6 ps
   Hold at FF, func and shift                    +6.1 ps         +7.6 ps         +11.1 ps        +8.9 ps
   Power at TT on the workload                   67.0 mW         67.08 mW        69.67 mW        69.89 mW
   Clock skew and insertion at SS (own check)    25.5, 256.8 ps  31.8, 271.7 ps  29.0, 273.2 ps  34.0, 272.4 ps
   SLVT share of cells                           3.78%           2.29%           4.54%           4.79%
   Static IR drop, VDD and VSS (estimate)        0.93%, 0.87%    1.08%, 1.00%    1.22%, 1.21%    1.36%, 1.38%
   IR drop at the sensor pins                    0.083%, 0.036%  0.084%, 0.036%  0.087%, 0.038%  0.086%, 0.038%
   Coverage, lines and branches                  99.7%, 99.6%    99.7%, 99.6%    100%, 100%      100%, 100%
   Mutants caught, all and control               29/30, 18/20    29/30, 18/20    29/30, 19/20    29/30, 19/20
   Sign-off                                      30 passed       28 passed       28 passed       28 passed
   ============================================  ==============  ==============  ==============  ==============

The figures of release 1.3 are those of runs 25 and 27, with skew, SLVT and
IR from release 1.1's run 8, which 1.3 keeps cell for cell. The crossing
runs of the extra bench pass on both releases in the sign-off's bench
check, and ``make extra_gates`` passes them on both final netlists (run
53). The abstract and pin order of both releases equal release 1.0's
(``make r15_frozen_checks grade_frozen_checks``), every hand-off model is
within 2.0 ps of flat timing, and the grade's goals pass 8 of 8. Power and
IR drop rose a little over releases 1.3 and 1.4 and stay inside their
limits. The cause of the rise was not traced.

6.3 Open
--------

- The die's aspect is 1.483 against the outline's 1.5 (``outline_aspect``).
- The extra benches reach the netlists only through ``make extra_gates``
  (``extra_bench_runs``).
- Fault C6 stays open, and no run reaches it.
- Mutant 9 survives in both releases, and mutants 90 and 104 in release
  1.5 and 90 in release 1.6, as in every release, none in the changed
  logic.
- Global routing left overflow on some gcell edges near the north pins,
  which detailed routing cleared.
- No ``make signoff`` on a clean checkout was run for these releases. Both
  passed the release bars on the builds of runs 50 and 52 (runs 55 and
  56, 29 passed each).
- Fault C7 (design review 6): a ``RELEASE`` that completes at the edge at
  which an APB reset takes hold is lost. Releases 1.7 and 1.8 mend it.

7 Releases 1.7 and 1.8
======================

Release 1.7 is release 1.5 and release 1.8 is release 1.6, each with the
mend of fault C7 (design review 6, record ``withdrawn_release``) and on a
new layout from synthesis in the slot of release 1.0: outline, pins, pin
order, register files, sensor and clock period. A ``RELEASE`` that
completes without ``apb_pslverr`` now takes force while the core stays
out of reset, whatever an APB reset withdraws (interface specification,
sections 6.4 and 11).

7.1 Changes
-----------

The change is listed below.

.. table:: Changes of releases 1.7 and 1.8

   ==============================  ======================================================
   Change                          What
   ==============================  ======================================================
   ``withdrawn_release.patch``     the release is held from its command until ``pclk``
                                   sees the core not ready, and every transfer carries
                                   it until then (C7)
   ``release_apb_reset``           a run of the crossing bench, in both sign-off
                                   configurations and in ``make extra_gates``, with
                                   ``make release_case`` in CI
   ``13_scan_out_enable``          release 1.7 alone: a stage on the routed ``12_eco``
                                   that gives each scan output gate a buffer of its
                                   own on ``scan_en`` (``flow/scan_out_enable.tcl``)
   ==============================  ======================================================

Both modes hold ``scan_en`` constant, but the sign-off's timer takes a
gate's output slew from its slowest input, the constant one included,
while the hand-off model's writer leaves that input out. The buffers keep
each gate's enable faster than its data, so that both timers give the
port buffer behind it the same input slew, and every cell of ``12_eco``
keeps its master and place (record ``scan_out_enable``).

7.2 Figures
-----------

The figures of release 1.7 come from run 73, the sign-off with
``--record`` and the own checks of ``make r15_signoff`` on the layout of
run 72 at commit 4c1975a. Those of release 1.8 come from run 60 (``make
grade_signoff SIGNOFF_ARGS=--record``) at commit 339fc36 on the layout of
run 57. They are listed below beside releases 1.5 and 1.6.

.. table:: Releases 1.7 and 1.8 against releases 1.5 and 1.6

   ============================================  ==============  ==============  ==============  ==============
   Figure                                        Release 1.5     Release 1.7     Release 1.6     Release 1.8
   ============================================  ==============  ==============  ==============  ==============
   Clock period                                  941 ps          941 ps          800 ps          800 ps
   Cells after synthesis                         44,493          44,141          41,941          41,834
   Start utilization (target 49% to 51%)         50.41%          50.36%          49.95%          49.91%
   Cells after layout                            51,946          51,523          49,265          49,497
   Setup at SS                                   +25.9 ps        +39.0 ps        +25.6 ps        +25.4 ps
   Hold at FF, func and shift                    +7.6 ps         +2.9 ps         +8.9 ps         +7.3 ps
   Power at TT on the workload                   67.08 mW        66.78 mW        69.89 mW        69.91 mW
   Clock skew and insertion at SS (own check)    31.8, 271.7 ps  31.9, 266.4 ps  34.0, 272.4 ps  35.4, 258.7 ps
   SLVT share of cells                           2.29%           3.64%           4.79%           5.82%
   Static IR drop, VDD and VSS (estimate)        1.08%, 1.00%    1.00%, 0.97%    1.36%, 1.38%    1.10%, 1.08%
   IR drop at the sensor pins                    0.084%, 0.036%  0.084%, 0.036%  0.086%, 0.038%  0.087%, 0.038%
   Coverage, lines and branches                  99.7%, 99.6%    99.7%, 99.6%    100%, 100%      100%, 100%
   Mutants caught, all and control               29/30, 18/20    29/30, 18/20    29/30, 19/20    29/30, 19/20
   Hand-off models within 2.0 ps of flat         108 of 108      108 of 108      108 of 108      108 of 108
   ``signoff`` verdict                           PASS, 28        PASS, 28        PASS, 28        PASS, 28
   ============================================  ==============  ==============  ==============  ==============

The crossing bench's five runs pass on both releases in the sign-off's
bench check and on both final netlists in ``make extra_gates`` (run 63).
The abstract and pin order of both releases equal release 1.0's (``make
r15_frozen_checks grade_frozen_checks``, run 63), and the grade's goals
pass 8 of 8. Every own check of both releases passes (runs 73 and 60).
The release bars passed on both releases (runs 78 and 66, 29 passed
each). ``make signoff`` on a clean checkout of commit a075b36 (run 76)
rebuilt both final layouts byte for byte, passed both sign-offs and every
own check, and CI passed on the same commit (run 75). Neither release is
signed off as the requirements define it, because the rows
``outline_aspect`` and ``extra_bench_runs`` of ``signoff/pending`` stand
for both.

7.3 Open
--------

- Release 1.7 holds +2.9 ps at FF, at the west input ``arr_queue[19]`` in
  shift mode, against +7.6 ps in release 1.5.
- The die's aspect is 1.483 against the outline's 1.5 (``outline_aspect``).
- The extra benches reach the netlists only through ``make extra_gates``
  (``extra_bench_runs``), tried again in runs 62 and 77.
- Fault C6 stays open, and no run reaches it. A plain ``COMMIT_CORE``
  that completes after a withdrawn ``RELEASE`` and before the reload is
  covered by reasoning alone (record ``withdrawn_release``, section 2).
- Mutants 9, 90 and 104 survive in release 1.7 and 9 and 90 in release
  1.8, as in every release, none in the changed logic.

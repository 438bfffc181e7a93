.. ==========================================================================
.. eco1.rst
.. Runs 8 and 9: release 1.1, the alarm and scan-out ECO
.. ==========================================================================

=====================================================
Runs 8 and 9: release 1.1, the alarm and scan-out ECO
=====================================================

Release 1.1 changes two behaviours of release 1.0 (interface 7). The
temperature alarm gains a fixed hysteresis of 64 codes, and each
``scan_out`` bit is gated by ``scan_en``, so that the false path to
``scan_out`` in ``func`` is gone. Both are made as a functional ECO on the
routed 1.0 database. The 1.0 sources and layout scripts are unchanged, so
``make`` still rebuilds the 1.0 layout, and the ECO has its own sign-off
configuration, ``krosnova_cnm-eco1``, with the same locked limits.

Run 8 is ``make eco1_signoff THREADS=4 SIGNOFF_ARGS=--record`` in the
working checkout of commit 6f0edce, on the 1.0 layout of that checkout's
build, whose sign-off figures equal those of runs 6 and 7.
It wrote the ECO's row of ``signoff.csv``. Figures below are those of run 8
unless another run is named.

1 Change
========

The changes to sources are patches in ``eco/eco1``, which make applies to a
copy in ``build/krosnova_cnm/eco1/src``. They are listed below.

.. table:: Patches of release 1.1

   =====================  ==========================================================
   Patch                  Change
   =====================  ==========================================================
   ``rtl.patch``          New module ``cnm_alarm_hold``. The alarm register takes
                          1.0's next state (``set_next``) or-ed with the hold
                          term ``!rst && alarm && code + 64 >= threshold``
   ``constraints.patch``  The ``func`` false path to ``scan_out`` is removed
   ``model.patch``        The reference model predicts the alarm by the table of
                          interface 5
   ``tb.patch``           The ``sensor`` run expects the hold band, and a new
                          ``alarm`` run covers the cases of interface 5
   ``design.patch``       The new module, and the ``alarm`` run in place of
                          ``sens_reset`` (the bench holds at most twelve runs, and
                          ``alarm`` begins with the checks of ``sens_reset``)
   =====================  ==========================================================

The RTL keeps 1.0's comparison under its own name, so that the change is a
term added to it. The layout then keeps the whole 1.0 comparator and adds
only the hold term.

2 ECO stage
===========

``make eco1_layout`` runs three steps on ``pnr/12_eco``, the 1.0 final
database. ``flow/eco1_find.tcl`` finds the boundary by query: the alarm
register and its D net, the twelve code registers, the twelve threshold
registers of the active sensor set, the sensor reset, the 16 chain ends from
the scan report and their output buffers, and the ``scan_en`` tree. Every
register there has only its QN pin in use, so the step writes a wrapper
that inverts those inputs. The hold module of the patched RTL is then
synthesized alone inside that wrapper, with the libraries, bar list and
polarity rule of the 1.0 synthesis, to 30 cells. ``flow/eco1.tcl`` splices
these cells in, reconnects the alarm register's D pin, and puts an AND2
gate between each chain end and its output buffer, with its enable from
the nearest ``scan_en`` tree net of true polarity. The new cells are placed
in runs of fill and decap cells near their logic and outside the sensor's
ring, the other cells are locked, and only the touched nets are rerouted.

.. table:: Cells added by the ECO stage

   ========================  =====  =======================================
   Cell                      Count  Use
   ========================  =====  =======================================
   ``AND2x2_ASAP7_75t_R``    16     ``scan_out`` gates
   ``INVx1`` (R and L)       14     hold cone
   ``MAJx2_ASAP7_75t_R``     6      hold cone
   ``FAx1_ASAP7_75t_R``      5      hold cone
   five other gates          5      hold cone
   total                     46
   ========================  =====  =======================================

The stage removed 71 fill cells (35 of them decaps) under the new cells and
closed the gaps with 15 new ones, rerouted 103 nets with no router or
antenna violation, and ran in 96 s. ``runs/reports/eco1_changes.rpt``, a
copy of the stage's report, lists every cell with its place, the fill
removed and the nets rerouted.
The cone spans about 35 x 33 um between the code registers and the
threshold registers, which the 20 ns sensor clock allows.

3 Frozen layout and goals
=========================

The sign-off's frozen check compares the ECO layout with the 1.0 DEF and
keeps pins, pin order, outline, clock tree and placement. All five held.
The sign-off counts no fill cell, so the removed fill needs no ``except``
entry; one that named it failed as a name that matches no change. The
goals of the ECO and their bounds, derived from the change, are listed
below.

.. table:: Goals of the ECO (run 8)

   ==================  =====  =====  ==================================================
   Figure              Bound  Run 8  Derivation
   ==================  =====  =====  ==================================================
   ``cells_added``     46     46     30 cone cells and 16 gates
   ``cells_removed``   0      0      fill only, which is not counted
   ``cells_resized``   0      0      no cell is resized
   ``cells_moved``     0      0      no start cell moves
   ``nets_rerouted``   120    111    62 nets of the cone and its boundary, 32 chain
                                     ends and gated outputs, at most 16 ``scan_en``
                                     nets, and 10 for neighbours that the router
                                     reroutes to clear spacing
   ==================  =====  =====  ==================================================

The sign-off counts 111 rerouted nets where the stage touched 103. The
other 8 are neighbours that the router moved.

4 Timing
========

Slack of every mode and corner is listed below against release 1.0
(run 6, which run 7 rebuilt).

.. table:: Sign-off slack, release 1.0 against release 1.1 (ps)

   ==============  =====  ======  ========  ========  ======
   Check           Mode   Corner  1.0       1.1       Change
   ==============  =====  ======  ========  ========  ======
   setup           func   SS      29.5      29.5      0.0
   output setup    func   SS      237.8     238.4     +0.6
   hold            func   SS      37.6      37.7      +0.1
   output hold     func   SS      132.3     131.3     -1.0
   setup           func   TT      291.3     291.3     0.0
   hold            func   TT      23.4      23.3      -0.1
   setup           func   FF      414.4     414.4     0.0
   hold            func   FF      8.3       8.4       +0.1
   output hold     func   FF      62.0      62.3      +0.2
   setup           shift  SS      4011.4    4012.1    +0.7
   output setup    shift  SS      4717.8    4699.4    -18.4
   hold            shift  SS      37.6      37.7      +0.1
   output setup    shift  TT      4805.2    4792.4    -12.8
   output setup    shift  FF      4854.7    4846.1    -8.6
   hold            shift  FF      8.3       8.4       +0.1
   output hold     shift  FF      58.2      62.3      +4.1
   ==============  =====  ======  ========  ========  ======

The worst paths of 1.0 are the worst paths of 1.1, and no slack moves by
more than 1.0 ps but one. The shift-mode output setup at ``temp_alarm``
loses 18.4 ps at SS, because the alarm register's output now also drives
the hold cone, which slows its edge. The worst output hold in shift moves
from ``scan_out[10]`` (58.2 ps) to ``apb_prdata[26]`` (62.3 ps), since
each scan output now passes a gate. Changes of a tenth of a picosecond
elsewhere come from the new wires' coupling to clock and data nets.

The new paths have wide margins. The alarm register's D has +19.0 ns of
setup at SS and +68.3 ps of hold at FF in the flow's timer, and the
``scan_out`` outputs in shift have at least +5.64 ns of setup at SS and
+69.8 ps of hold at FF in the sign-off. In ``func`` no path reaches
``scan_out``, since the case analysis of ``scan_en`` makes it constant, and
the constrained check found no unconstrained end. The exceptions fell from
34 to 33, and the excepted checks from 8,348 to 8,332, the 16 of
``scan_out``. The exception table of run 8
(``runs/reports/eco1_exceptions.rpt``) has no statement on ``scan_out``,
where that of run 6 listed ``func.sdc:102``, a false path to 16 endpoints.

``scan_en`` is static and timed in neither mode. With its case analysis
lifted, ``make eco1_scan_enable`` measures the delay from ``scan_en`` to
each scan output at SS: 582.5 to 972.8 ps (``runs/reports/eco1_scan_enable.rpt``).

5 Proofs and checks
===================

The checks of the ECO are listed below.

.. table:: Checks of release 1.1

   ===============================  ========================================================
   Check                            Result (run 8)
   ===============================  ========================================================
   sign-off ``equiv``               the ECO netlist equals the resynthesized patched RTL,
                                    with ``scan_out`` compared at ``scan_en`` = 0
   sign-off ``rtl``                 the ECO netlist equals the patched RTL: 88 outputs and
                                    11,234 of 11,417 registers proved, the other 183 (the
                                    lanes' carry logs, 182 in 1.0) on 64 random runs
   ``make eco1_equiv``              EQUIVALENT, with ``scan_out`` kept on both sides
   sign-off ``bench``, ``gatesim``  twelve runs pass on the patched RTL, and on the
                                    resynthesized and the ECO netlists from four start states
   sign-off ``mutants``             29 of 30, 18 of 20, the three survivors of 1.0
   sign-off ``coverage``            99.69% of lines, 99.57% of branches
   ``make scan_check``              16 chains, 11,416 scan registers, on the ECO netlist
   ``make eco1_xcheck``             no control output unknown after reset, on the patched
                                    RTL and the ECO netlist
   ``check_sensor_ring``            0 cells in the ring, 0 M1 to M4 shapes over it
   ``check_vt_share``               3.78% SLVT, as 1.0
   ``check_sensor_ir``              0.083% on ``VDD`` and 0.036% on ``VSS``, as 1.0
   ``check_clock``                  skew 25.5 ps and insertion 256.8 ps at SS, 20.6 and
                                    158.3 ps at FF
   ``make eco1_scan_enable``        582.5 to 972.8 ps from ``scan_en`` to ``scan_out`` at SS
   ``make check_eco1_handoff``      every check of the hand-off passes (record
                                    ``eco1_handoff``)
   ===============================  ========================================================

The equivalence job of ``make eco1_equiv`` first took the hints of the 1.0
synthesis and ended inconclusive, with 147 points undecided at its
900 s limit. With the hints of the patched synthesis it proved the ECO
netlist equal. Run on the 1.0 layout against the patched RTL, the same job
fails on ``scan_out[0]``, as it must. The patched testbench fails on the
1.0 RTL with 48 mismatches in the ``alarm`` run, the first being
``temp_alarm 0, expected 1 with channel 0 input fff and threshold fff [5]``.

Only one drawn mutant fell in the changed logic (a bit of the constant 64),
and it was caught. Ten further mutants of the hold module, made by hand in
a scratch copy (offsets 63 and 65, a 12-bit sum, ``>`` for ``>=`` in both
comparisons, the hold term without reset, alarm or comparison, and the set
term without reset), were each caught by the ``alarm`` run. They are not
part of the project.

6 Verdict
=========

The sign-off of run 8 ended as below, and ``make eco1_signoff`` exited 0,
so every own check on the ECO layout passed as well: the Vt share, sensor
ring and sensor-pin IR measurements, the clock report, the scan shift check,
the four-state check, the ``scan_en`` delay report, the hand-off checks and
their failing cases, the exception report and the path report.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 338 s
   PASS  slack        36 of 36 items passed, 1284 s
   PASS  drc          3 of 3 items passed, 2410 s
   PASS  mutants      2 of 2 items passed, 2542 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=43854 die_area_um2=24914 core_area_um2=23543 cell_area_um2=8030
   power_mw=66.959 period_ns=0.941 setup_slack_ns=0.029497 hold_slack_ns=0.008441
   timed_endpoints=48799 exceptions=33 excepted_endpoints=8332 max_delays_ns=30.941
   SIGNOFF PASS krosnova_cnm-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``synth_cells`` is the count of the resynthesized patched RTL, which serves
only as the reference of ``equiv``. It has 632 cells fewer than the 1.0
synthesis, since synthesis of the whole design takes other choices once the
hold module is added. The layout keeps the 1.0 netlist and its 46 added
cells (51,598 placed).

The release bars were also applied to the build of run 8:
``signoff run signoff/krosnova_cnm_eco1.toml -j 4 --release`` ended with
``SIGNOFF PASS krosnova_cnm-eco1: 30 passed``, the record check passing
against the row that run 8 wrote.

7 Release run
=============

Run 9 took a clean checkout of commit 83df9e7 with an empty build folder
and ran ``make signoff THREADS=4``. It rebuilt release 1.0 from synthesis,
signed it off, ran its own checks, then built the ECO on that layout and
signed it off with its own checks. Both sign-offs ended as below.

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: synth_cells=44486 die_area_um2=24914 core_area_um2=23543 cell_area_um2=8025.7
   power_mw=66.963 period_ns=0.941 setup_slack_ns=0.029523 hold_slack_ns=0.008317
   timed_endpoints=48799 exceptions=34 excepted_endpoints=8348 max_delays_ns=30.941
   SIGNOFF PASS krosnova_cnm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  frozen       5 of 5 items passed, 1005 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: synth_cells=43854 die_area_um2=24914 core_area_um2=23543 cell_area_um2=8030
   power_mw=66.959 period_ns=0.941 setup_slack_ns=0.029497 hold_slack_ns=0.008441
   timed_endpoints=48799 exceptions=33 excepted_endpoints=8332 max_delays_ns=30.941
   SIGNOFF PASS krosnova_cnm-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make signoff`` exited 0, so every own check of both releases passed. The
1.0 record check passed against the row of run 6, so ``make signoff`` still
rebuilds the 1.0 layout figure for figure, and the 1.1 record check passed
against the row of run 8. The synthesized netlist, the final 1.0 DEF, the
cone netlist and the ECO DEF of run 9 equal those of run 8 byte for byte.

8 Not checked
=============

- The exact ``sens_clk`` edge at which a code is stored is not checked by
  the testbench: within a window built from the conversion slot either
  neighbouring alarm value is accepted.
- A channel 0 code stored at the edge at which a new sensor set is captured
  (interface 6.5) rests on review of the RTL, with no run.
- ``check_floorplan`` is not run on the ECO layout, since its chain trace
  follows only buffers and inverters. The chains of the ECO netlist are
  checked by the scan shift simulation.
- The scan shift simulation holds ``scan_en`` at 1 throughout, so the gated
  outputs at ``scan_en`` = 0 rest on the two equivalence proofs.
- 35 decap cells went with the removed fill and only some came back. The
  static drop is unchanged, and no dynamic drop is analysed.

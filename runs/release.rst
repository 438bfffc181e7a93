.. ==========================================================================
.. release.rst
.. Run 7: release 1.0 of Krosnova-CNM
.. ==========================================================================

==================================
Run 7: release 1.0 of Krosnova-CNM
==================================

Release 1.0 is commit e7d548a. Run 7 took a clean checkout of it with an
empty build folder, ran ``make signoff THREADS=4``, and then ``signoff run
signoff/krosnova_cnm.toml -j 4 --release`` on the same build. Both ended
with ``SIGNOFF PASS``.

1 Verdicts
==========

``make signoff`` rebuilt every stage from synthesis, wrote the hand-off
views, and ended its sign-off as below.

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: synth_cells=44486 die_area_um2=24914 core_area_um2=23543 cell_area_um2=8025.7
   power_mw=66.963 period_ns=0.941 setup_slack_ns=0.029523 hold_slack_ns=0.008317
   timed_endpoints=48799 exceptions=34 excepted_endpoints=8348 max_delays_ns=30.941
   SIGNOFF PASS krosnova_cnm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run on the same build ended as below.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1082 s
   PASS  drc          3 of 3 items passed, 2118 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS krosnova_cnm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release run, with the same figures as the
first sign-off of run 7. No item was pending, so the release bars had
nothing open to refuse.

``make signoff`` exited 0, so every own check passed as well: the
utilization, Vt share, sensor ring and sensor-pin IR measurements, the
clock report, the scan shift check through all 16 chains, the four-state
check on RTL and netlist, the exception report and its failing case, the
path report, and the hand-off checks of constraints, models and abstract.

2 Figures against the closure run
=================================

Run 7 rebuilt the layout of run 6 exactly: the synthesized netlist and the
final DEF are equal byte for byte, and so are the reports of every own
check. Its sign-off figures therefore equal those of run 6 (record
``closure``), and the record check passed against the row that run 6 wrote.
The main figures are listed below.

.. table:: Run 7 against run 6

   ===================================  ==============  ==============
   Figure                               Run 6           Run 7
   ===================================  ==============  ==============
   Setup slack, func SS (ps)            +29.5           +29.5
   Hold slack, FF (ps)                  +8.3            +8.3
   Cells after synthesis                44,486          44,486
   Standard cells                       51,552          51,552
   Power at TT, workload (mW)           67.0            67.0
   Static IR drop, VDD and VSS          0.93%, 0.87%    0.93%, 0.87%
   Clock skew and insertion, SS (ps)    25.5, 256.8     25.5, 256.8
   Exceptions, excepted checks          34, 8,348       34, 8,348
   Die area (um2)                       24,914.3        24,914.3
   ===================================  ==============  ==============

3 Hand-off views
================

``make handoff`` wrote every file that the integration notes list, and
stops if one is missing. Their checks, recorded in ``handoff``, gave the
same tables as in run 6.

.. table:: Hand-off views and their checks, run 7

   ====================================  ==================================================
   View                                  Check and result
   ====================================  ==================================================
   SDC, one a mode and corner            worst slack of each port group equals the
                                         sign-off's, 78 figures at 0.00 ps
   Liberty model at SS, TT and FF        port groups within 0.6 ps of flat timing, clock
                                         insertion within 1.0 ps; APB address inputs up
                                         to 4.7 ps pessimistic, flagged and explained
   Abstract (LEF)                        19 of 19 items against the floorplan and pin order
   SPEF at SS, TT and FF                 extracted as the sign-off extracts
   GDS, netlist, pin order               DRC 0 and LVS pass on the GDS; the netlist is the
                                         one signed off
   Sensor views                          as written from the description, unchanged
   ====================================  ==================================================

4 Not checked
=============

The abstract has not been placed or routed in a chip, and no timing model
is written for shift mode. The register-file timing rests on their
typical-only view and the IR and power figures on the stated macro power,
so those figures are estimates. The sign-off DRC deck ran on 52 of the
die's 260 windows. The false path to ``scan_out`` in ``func`` rests on the
block's use, and three mutants survive that no port test can see (record
``mutants``).

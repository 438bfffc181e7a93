.. ==========================================================================
.. crossing.rst
.. Runs 43 to 56: releases 1.5 and 1.6, the crossing faults
.. ==========================================================================

=========================================================
Runs 43 to 56: releases 1.5 and 1.6, the crossing faults
=========================================================

Releases 1.0 to 1.4 share ``cnm_config_sync`` and ``cnm_status_link``,
which carry three crossing faults (design review 6, C1 to C3): a staged
core set skipped when another transfer is captured in the sweep-start
cycle, a sensor code snapshot lost for good by an APB reset that two
``pclk`` edges sample, and a refresh 18 ``pclk`` periods after a longer
APB reset against the 12 of interface 6.4. Reading the crossings against
the rule that every reset flag must reach the domain that reads it found
a fourth (C4), and the floorplan check measured the core's aspect where
the outline's is the die's (C5). Release 1.5 is a new layout of release
1.3's function at 941 ps with the mends, and release 1.6 is the grade of
release 1.4 with the same mends, each in the slot of release 1.0.

The runs are these. Run 43 is ``make crossing_case`` at commit c5aa15e,
and run 44 ``make ci_traces`` at the same commit. Run 45 is the first
layout of both releases (``make r15_final grade_final``) with release
1.0's layout and hand-off views (``make final handoff``), and runs 46 and
47 are their sign-offs (``make r15_signoff`` and ``make grade_signoff``
with ``SIGNOFF_ARGS=--record``). Run 48 repeats two checks of release 1.3
to try its ``tool:`` row again. Run 49 is the second layout of both
releases at commit 0d1b791, and runs 50 and 51 are their sign-offs with
``--record``. Run 52 is the grade's final ECO again at commit e719e33 and
its sign-off with ``--record``. Run 53 is ``make extra_gates``, run 54
is CI on commit 40b2f1f, and runs 55 and 56 are the release bars. No ``make signoff`` on a clean checkout was run.

1 Faults and mends
==================

``crossing/staged_set.patch`` (C1) holds a core transfer off in the
sweep-start cycle as well while a set is staged, so a capture there no
longer clears ``staged_due`` and loses that cycle's sweep start:

.. code-block:: text

   -    .hold    (staged_valid && staged_due),
   +    .hold    (staged_valid && (staged_due || sweep_start)),

``crossing/reset_news.patch`` (C2 to C4) takes the reset off the two
status-snapshot receivers in the ``pclk`` domain. A receiver then settles
from the request alone, which a source reset returns to 0, so an APB reset
neither drops nor repeats a snapshot in flight, and the one-period
``pclk_resetting`` flag no longer has to reach ``clk`` or ``sens_clk``. A
source reset still marks the snapshot for sending again. The same patch
holds the core's reset state 16 ``clk`` periods past the reset, 12.8 ns
at 800 ps, so ``pclk`` sees every core reset that takes hold.
``crossing/constraints.patch`` drops the removed flag and synchronizers
from the crossing exceptions, and ``signoff/krosnova_cnm_crossings.toml``
gives each crossing of the new releases a reason that holds for it.

2 Directed bench (runs 43 and 44)
=================================

``tests/crossing/krosnova_cnm_crossing_tb.sv`` was written from the
interface specification. Its runs and their trials are listed below with
their result on release 1.3's RTL (``make crossing_case``, run 43), which
release 1.4 shares in these modules, and on the RTL of releases 1.5 and
1.6.

.. table:: Crossing runs

   ========================  ======  ================================  ================  ================
   Run                       Trials  Case                              Release 1.3 RTL   Releases 1.5,
                                                                       941, 800 ps       1.6
   ========================  ======  ================================  ================  ================
   ``staged_commit``         21      second commit or ``RELEASE`` at   12, 11 fail       pass
                                     ``Sn - 2`` to ``Sn - 1.25`` clk,
                                     APB reset ending 11 to 12 ns
                                     before ``Sn``
   ``snapshot_short_reset``  18      ``presetn`` sampled low by two    15, 15 fail       pass
                                     edges near the storing
                                     ``sens_clk`` edge, ``sens_clk``
                                     20.1 and 20 ns
   ``snapshot_refresh``      72      ``presetn`` low for 3 to 6        60, 60 fail       pass
                                     edges
   ``snapshot_core_reset``   135     a second core reset cuts short    passes            pass
                                     the snapshot of 0 that the first
                                     started
   ========================  ======  ================================  ================  ================

The first failing line of each run on release 1.3's RTL at 941 ps, as
``make crossing_case`` prints it (``runs/reports/crossing_case.rpt``):

.. code-block:: text

   staged_commit pair: first at Sn-101.882 ns, second at Sn-2.000 clk (Sn-1.882 ns), class 3 XOFF
     from sweep n+1 (0 of 64 in n), class 6 from sweep n+1 (64), 64 other events, MISS
   snapshot_short_reset: sens_clk 20.100 ns, edge t+2 at s+2+0.000 ns, reset edges 2,
     pclk periods to VALID none in 320, MISS
   snapshot_refresh: sens_clk 20.100 ns, edge t+2 at s+2+0.000 ns, reset edges 3,
     pclk periods to VALID 18, SWEEP_COUNT 9 and 9 (8 to 9 and 8 to 9), MISS

On the new RTL every ``SENSOR_CODE0`` read shows ``VALID`` 2 ``pclk``
periods after the APB logic leaves reset. The run ``snapshot_core_reset``
answers mutant 11 of the sign-off's draw (the core status link's resend
flag stuck at 0), which survived the bench in runs 46 and 47 once that
flag was set by the source's reset alone. A copy of the new RTL without
the resend fails it in 14 of 135 trials at 941 ps and 12 at 800 ps, with
``SWEEP_COUNT read 3 at S0+30.282 ns after two core resets, 0 to 1
expected, 3 before them``. It reaches no fault of release 1.3, so ``make
crossing_case`` keeps to the first three runs.

In run 44 the traced checks of CI passed: the grade traces equal to
release 1.5's RTL under all 13 runs of 1.5's bench and the grade's 5 at
941 and 800 ps, release 1.1 with ``status.patch`` and the crossing patches
equals the grade under the 12 locked runs, and the loop trace, commit
landing and every failing case behaved as before.

3 First layouts (runs 45 to 47)
===============================

Both releases ran the flow of release 1.0 in the slot with 1.0's pins,
release 1.6 at the grade's settings. Both signed off (``SIGNOFF PASS``, 28
passed each), but release 1.5's own hand-off check failed in shift mode at
SS, where the timing model read the setup slack of two scan outputs more
than 2.0 ps above flat timing:

.. code-block:: text

   SS     scan out             setup       5486.52    5487.40     0.89  +2.33 scan_out[14]           FAIL optimistic at 2 ports
     SS   scan out     setup  scan_out[14]       flat   5587.81  model   5590.13  diff   +2.33  FAIL optimistic
     SS   scan out     setup  scan_out[15]       flat   5606.92  model   5609.02  diff   +2.10  FAIL optimistic

The scan stitch placed each scan output's port buffer on the chain's last
register. Chains 14 and 15 end at x = 170 um while their pins stand at
x = 114 and 99 um on the north edge, so their port nets carried 56 and
70 um of wire, whose delay the model's load tables interpolate badly. The
buffer now starts in the top row under its pin (commit 0d1b791), and
detail placement leaves it at x = 114.2 and 96.9 um. Both releases took
the change and were laid out and signed off again (runs 49 to 51).

4 Layouts (run 49)
==================

The flow's own estimates of the second layouts are listed below. Global
routing left overflow on 21 and 32 gcell edges, near the north edge where
the 16 scan output buffers now stand under their pins, against 13 and 1 in
run 45, and detailed routing cleared it to no violation in both.

.. table:: Second layouts at SS (setup) and FF (hold), flow estimates

   ===========  ===============  ===============  ===============  ===============
   Stage        1.5 setup ps     1.5 hold ps      1.6 setup ps     1.6 hold ps
   ===========  ===============  ===============  ===============  ===============
   placement    -8.57            +9.85            -0.49            +9.61
   clock tree   +15.49           +8.73            +23.80           +9.59
   global rte   +15.66           +5.09            +13.40           +6.96
   detail rte   +18.67           +6.76            +18.97           +4.16
   ECO          +18.67           +10.41           +18.97           +10.99
   ===========  ===============  ===============  ===============  ===============

Placement slack is taken with ideal clocks. The scan output buffers stand
at x = 114.2 um (``scan_out[14]``) and 96.9 um (``scan_out[15]``) after
detail placement, under their pins.

5 Sign-off (runs 50 to 52)
==========================

Both releases signed off (runs 50 and 52), with every own check passing,
and both new rows of ``runs/signoff.csv`` come from those runs. Release
1.6's first sign-off on the second layout (run 51) failed the electrical
check in both modes at SS:

.. code-block:: text

   fail slew/func/SS: 11 pins over; worst rebuffer1261/A 0.3258 ns (at most 0.32), rebuffer1260/A 0.3258 ns (at most 0.32)

The net is a branch of the scan enable tree, driven by an INVx1 with ten
loads. Both modes hold ``scan_en`` constant by case analysis, so the
flow's repair never saw its slew (its timer gave 11.6 ps at the loads).
The final ECO stage, asked by ``ECO_REPAIR_DESIGN`` in the grade's make,
now lifts the case on ``scan_en``, runs ``repair_design`` with 10% margins
and sets the case back (commit e719e33). It resized that one inverter, the
sign-off's parasitics and electrical checks passed 13 of 13, and the whole
sign-off followed (run 52). Release 1.5's tree met the limit and its make
leaves the setting off.

.. table:: Sign-off of releases 1.5 and 1.6

   ============================================  ==============  ==============
   Figure                                        1.5 (run 50)    1.6 (run 52)
   ============================================  ==============  ==============
   Verdict                                       PASS, 28        PASS, 28
   Setup at SS, func                             +25.9 ps        +25.6 ps
   Hold at FF, func and shift                    +7.6 ps         +8.9 ps
   Power at TT on the workload                   67.08 mW        69.89 mW
   Static IR drop, VDD and VSS                   1.08%, 1.00%    1.36%, 1.38%
   Clock skew and insertion at SS (own check)    31.8, 271.7 ps  34.0, 272.4 ps
   Start utilization                             50.41%          49.95%
   SLVT share                                    2.29%           4.79%
   Cells after layout                            51,946          49,265
   Coverage, lines and branches                  99.7%, 99.6%    100%, 100%
   Mutants caught, all and control               29/30, 18/20    29/30, 19/20
   Hand-off models within 2.0 ps of flat         108 of 108      108 of 108
   ============================================  ==============  ==============

The survivors are mutants 9, 90 and 104 in release 1.5 and 9 and 90 in
release 1.6, those of every earlier release. The floorplan check reports
the die's aspect as the listed miss, ``miss outline aspect die 192.24 x
129.60 um, 1.483``, and ``check_floorplan_case`` fails without the row (``FAIL   outline aspect`` for both
releases in run 54).

6 Netlist runs and CI (runs 53 and 54)
======================================

``make r15_frozen_checks grade_frozen_checks`` found both abstracts and
pin orders equal to release 1.0's, 8 of 8 each, and each case with a moved
pin failing (run 53). ``make extra_gates`` ran every run of the extra
benches on the final netlists, release 1.5's ``ready_lag`` and four crossing runs and release
1.6's five grade runs and four crossing runs, and all passed (run 53). Its
first attempt, before commit cd7c17b, failed every run because the paths
of its logs were quoted against the shell, which shows that a run without
its log fails. ``.ci/run`` in a fresh clone of commit 40b2f1f printed ``CI
PASS`` in 9 min 48 s (run 54).

``make signoff`` on a clean checkout, which rebuilds both releases and
release 1.0's reference views from committed files, was not run for these
releases, so the repeatability of runs 49 to 52 from a clean checkout is
not shown here. Runs 55 and 56 are ``signoff run CONFIG --release`` on the
builds of runs 50 and 52, after their records were committed (b15ab67):
``SIGNOFF PASS krosnova_cnm-r15: 29 passed`` and ``SIGNOFF PASS
krosnova_cnm_1250: 29 passed``, each with its record check passing.

7 Tool row tried again (run 48)
===============================

Release 1.3's layout was rebuilt from this tree (``make eco2_layout``) and
its ``equiv`` and ``rtl`` checks run again (``signoff run
signoff/krosnova_cnm_eco2.toml --only equiv,rtl``). Both passed, and both
still list ``u_sync.u_core_status.dst_data[32]`` as only in the final
netlist, with 11,415 of 11,416 registers' clocks and resets judged. The row
``eco2_unloaded_register`` stays. The row ``eco2_ready_lag_runs`` and its
sibling ``extra_bench_runs`` stay as well, because the sign-off's help
still gives twelve runs as the bench's most.

8 Not checked
=============

- No bench run applies a core reset of a few ``clk`` periods against an
  APB reset, so the 16-period hold of the core's reset state (C4) rests on
  the sign-off's crossing check and on reading.
- C6 stays open in every release, and no run reaches it.
- The crossing runs reach the netlists only through ``make extra_gates``,
  from one start each, and not through the sign-off's gate-level check.
- The outline aspect stays a listed miss (``outline_aspect``).

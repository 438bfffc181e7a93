.. ==========================================================================
.. closure.rst
.. Closure runs 6 and 7 of Krosnova-CNM
.. ==========================================================================

====================================
Krosnova-CNM closure, runs 6 and 7
====================================

Run 6 is ``make signoff THREADS=4`` with ``--record`` in the working
checkout of commit 0431e1a, which rebuilt every stage from synthesis on
the frozen outline. Run 7 is ``make signoff THREADS=4`` on a clean checkout
of commit e7d548a, which holds the record of run 6 and nothing else that a
build reads. Both gave ``SIGNOFF PASS``, and run 7 rebuilt the layout of run
6 exactly (section 7). Run 5, the first full sign-off (record
``first_signoff``), is the reference for every before-and-after figure
below.

Four changes separate the two layouts: the fix of fault C3 in the RTL, the
narrowed timing exceptions, the hold repair against the port reference that
sign-off uses, and the limits file with the die-area goal.

1 Fault C3
==========

A core reset shows at the APB side up to three ``pclk`` periods late. A
``RELEASE`` accepted in that window reached the core during its
initialization and cleared the pause hold in sweep 0. The ``core_reset``
run gained the case first: a ``RELEASE`` at every ``pclk`` edge from a
2-edge and a 64-edge core reset until ``CORE_READY`` reads 1 again, each
checked for the APB outcome, ``PAUSE_HOLD``, no XON before a real release,
and XON only below the XON threshold after it. It failed on the frozen RTL
(2,123 mismatches at edges 0 and 1 of the short series, record
``mutants``).

The core receiver of ``cnm_config_sync`` is now held in reset until the
core leaves initialization, so such a transfer is dropped and the reload
from ``S0`` brings the committed set with the pause hold kept. This is the
one RTL change after freeze, with the failing case as its reason. The
interface specification states the behaviour (sections 4.1, 6.4 and 6.5),
and the review table lists C3 as fixed. The bench then passed all 12 runs,
with 99.7% of lines and 99.6% of branches covered and 29 of 30 and 18 of
20 mutants caught. Mutant 90 can no longer be seen at any port once the
fix is in, for the reason given in the record ``mutants``.

2 Rebuild on the frozen outline
===============================

Synthesis was redone because both the RTL and the functional constraints
changed. The figures of the rebuild are listed below.

.. table:: Rebuild figures, run 6

   ==============================  ==============  ==============
   Figure                          Run 5           Run 6
   ==============================  ==============  ==============
   Cells after synthesis           44,264          44,486
   Start utilization               50.45%          50.36%
   Cells after placement           47,960          48,127
   Cells as signed off             50,976          51,552
   Equivalence with the RTL        EQUIVALENT      EQUIVALENT
   Die area (um2)                  24,914.3        24,914.3
   ==============================  ==============  ==============

Start utilization comes from ``make check_utilization``, equivalence from
``make equiv`` and the sign-off checks ``equiv`` and ``rtl``, and the
others from the sign-off run. The die area meets the locked goal of 24,914
to 24,915 um2.

3 Hold at FF
============

3.1 Worst hold paths
--------------------

The twenty worst hold paths at FF of each mode are written by ``make
report_paths``, which times one mode and corner in each session on the
sign-off's own parasitics. The lists of run 6 are committed as
``runs/reports/hold_func_FF.rpt`` and ``hold_shift_FF.rpt``, with start and
end points, the cells on each path, whether a register file is on it and
the derate applied. Their classes are listed below, before the fix (run 5
layout) and after it (run 6).

.. table:: Hold classes at FF, twenty worst endpoints of func and shift

   =====================================  ==========  =======  ==========  =======  ==========================
   Class                                  Run 5       Worst    Run 6       Worst    Register file, derate
                                          func/shift  (ps)     func/shift  (ps)
   =====================================  ==========  =======  ==========  =======  ==========================
   West record input to lane input        20 / 19     +2.0     6 / 6       +8.3     none; cells and wires
   register (``arr_*``, ``dep_*``)                                                  0.95, capture clock 1.05
   Scan input to a chain head             0 / 1       +3.8     0 / 1       +9.4     none; as above
   Scan shift neighbour (``QN`` to        0 / 0       +12.6    14 / 13     +11.0    none; as above
   ``SI``)
   Register file write port               0 / 0       +12.7    0 / 0       over     typical view; its hold
                                                                           +11.8    check is not derated
   Register file read data                0 / 0       +198.7   0 / 0       over     typical view; clock to
                                                                           +11.8    output derated 0.90
   =====================================  ==========  =======  ==========  =======  ==========================

The worst slack of a class that is not among the twenty of run 6 is given
as above the twentieth end (+11.8 ps), because the report lists only the
twenty. No path of the twenty touches a register file, before or after. The lines
below are the worst end of run 6 in ``func``.

.. code-block:: text

   #   slack  register file  derate                              start          end                           cells
   1   8.32   no             cells 0.95 wires 0.95 capture 1.05  arr_bytes[31]  u_arr2.in_bytes[3]$_DFF_P_/D  BUFx2_R BUFx2_R BUFx4_R SDFHx1_R

3.2 Cause
---------

The west inputs count their budgets from the register nearest the mean
clock arrival at the corner timed. Sign-off times one corner at a time and
takes that register at FF. The flow read the constraints with SS and FF in
one mode, and took a register near the mean of both, which is clocked
7.1 ps later at FF. Every hold repair therefore saw the west inputs about
7 ps better than sign-off did, and the ECO stopped at +9.46 ps by its own
count where sign-off read +2.0 ps.

3.3 Fix and margin
------------------

Each corner now has a timing mode of its own, and the fast scenes read the
constraints first, so the flow's port reference at FF is the sign-off's
(``flow/setup.tcl`` and ``flow/cts.tcl``). The clock tree came out cell for
cell as before. After the fix the flow's ECO read the worst hold end within
0.5 ps of sign-off (+8.82 against +8.32 ps).

The repair margins stay at 10 ps after the tree, misses only at global
route and 5 ps at the ECO. An end at a register-file input keeps 5 ps more,
because the typical-only view's 50 ps hold requirement serves every corner
and the 10% derate of the constraints does not reach it. Paths launched by
a register file keep no extra margin, since they hold about 190 ps at FF.
The design plan gives the margins and their reasons in section 11.6.

3.4 Slack per mode and corner
-----------------------------

The sign-off's slack of run 5 and run 6 is listed below.

.. table:: Sign-off slack per mode and corner (ps)

   ======  ======  ==========  ==========  ==========  ==========
   Mode    Corner  Setup       Setup       Hold        Hold
                   run 5       run 6       run 5       run 6
   ======  ======  ==========  ==========  ==========  ==========
   func    SS      +33.7       +29.5       +29.0       +37.6
   func    TT      +296.2      +291.3      +12.0       +23.4
   func    FF      +350.4      +349.2      +2.0        +8.3
   shift   SS      +3923.8     +4011.4     +29.0       +37.6
   shift   TT      +4449.2     +4498.1     +12.0       +22.9
   shift   FF      +4740.1     +4769.4     +2.0        +8.3
   ======  ======  ==========  ==========  ==========  ==========

Setup at SS lost 4.2 ps. None of the forty worst setup paths carries a hold
cell, and a trial on the run 5 netlist with the mode split alone gave
+26.8 ps of setup and +8.0 ps of hold, so the loss comes with the changed
course of the repairs after the tree.

4 Worst setup paths
===================

The twenty worst ``func`` setup paths at SS of run 6 are in
``runs/reports/setup_func_SS.rpt``, with logic depth, the wire share of
the delay, and whether a register file's clock to output or a port budget
is on them. All twenty lie in the rate lanes, and the wire share is under
9% on every one, so logic depth limits each class. The classes, with what
would move each one at the next speed grade, are listed below.

.. table:: Setup classes at SS, func, run 6

   ==============================  =====  ========  =====  ======================================================
   Class                           Ends   Worst     Depth  What would move it
                                          (ps)
   ==============================  =====  ========  =====  ======================================================
   Products ``Kp * e`` and         8      +29.5     16-20  split each product over two stages and take one of
   ``Ki * e``, rate lane stage 5                           the lane's delay registers out, so the event keeps its
                                                           offset
   Rate clamp after the            11     +36.3     25     compare against both clamp bounds beside the add
   integral, stage 6                                       instead of after it
   Divider stage, two quotient     1      +35.9     24     one quotient bit a stage over eight stages, paid for
   bits a stage                                            with four more delay registers
   ==============================  =====  ========  =====  ======================================================

The register files' clock to output and the port budgets first appear far
below the twenty. In run 5 the probability copy's read into the mark
register kept +240.7 ps, limited by the macro's 218 ps typical clock to
output with its 1.10 derate. In run 6 the east outputs and west inputs keep
+237.8 ps and +284.6 ps against their fixed budgets of 470 ps and 380 ps
(``make check_handoff_sdc``).

5 Exceptions
============

Run 5 counted 30 exceptions, and 8,354 excepted endpoint checks of 48,802
timed. Eight statements in each mode were given between whole clocks and
the functional reset bounds named no end, so a new crossing path would have
fallen under them unseen. Each crossing now has one bound and one hold
false path a direction, from the source registers of the crossing list of
the sign-off configuration to the synchronizer first stages and held-data
capture registers that receive them. The reset bounds end at the first
stage of their own synchronizer, and in shift mode each reset pin is bounded
to its own clock's registers. ``make report_exceptions`` counts the
endpoints of each statement and fails on a bound between whole clocks, as
its case ``broad_crossing`` shows. Its report of run 6 is
``runs/reports/exceptions.rpt``, and the exceptions with their endpoints
and reasons are listed below. A bound and the hold false path on the same
points share a row.

.. table:: Exceptions of func.sdc and shift.sdc, run 6

   =====  ==================================  ===========  =========  =========================================
   Mode   From and to                         Exception    Endpoints  Reason
   =====  ==================================  ===========  =========  =========================================
   func   ``scan_in*`` to the chain heads     false path   16         scan data, deselected by ``scan_en`` at 0
   func   chain ends to ``scan_out*``         false path   16         ``scan_out`` is read in shift only
   func   ``rst_n`` to its first stage        941, hold    1          reset synchronizer
   func   ``presetn`` to its first stage      10000, hold  1          reset synchronizer
   func   ``sens_rst_n`` to its first stage   20000, hold  1          reset synchronizer
   func   ``clk`` to ``pclk`` crossings       941, hold    38         flag synchronizers, held status snapshot
   func   ``pclk`` to ``clk`` crossings       941, hold    852        request synchronizer, held set
   func   ``pclk`` to ``sens_clk`` crossings  10000, hold  18         request synchronizer, held set
   func   ``sens_clk`` to ``pclk`` crossings  10000, hold  56         flag synchronizers, held codes
   shift  ``rst_n`` to ``clk`` registers      10000, hold  1,168      reset bypass in test mode
   shift  ``presetn`` to ``pclk`` registers   10000, hold  970        reset bypass in test mode
   shift  ``sens_rst_n`` to ``sens_clk``      10000, hold  89         reset bypass in test mode
   shift  the four crossing directions        10000, hold  38 to 852  as in ``func``
   =====  ==================================  ===========  =========  =========================================

Every crossing endpoint of the layout lies under both a bound and a hold
false path, and no other path between clocks is excepted. The two scan
false paths lie inside one clock. The one from ``scan_in`` reaches only the
``SI`` pins of the 16 chain heads, which ``scan_en`` at 0 holds deselected
in ``func`` by case analysis, so no path from it exists in that mode. The
one to ``scan_out`` rests on the use of the block: ``scan_out`` is read only
in shift mode, where ``shift.sdc`` times it, and no bench assertion covers
it. Sign-off counts 34 exceptions (the four case analysis statements
included) and 8,348 excepted endpoint checks of 48,799, the report 4,174
endpoints, because sign-off counts the setup and hold side of an endpoint
apart. Crossings, constrained and exceptions passed in run 6.

6 Parasitics by corner
======================

The hand-off wrote one SPEF for every corner while the integration notes
said one a corner. ``make handoff`` now extracts each corner's SPEF in a
session of its own with that corner's extraction model, and the notes say
that the kit's extraction rules hold one model, so the three files carry
equal parasitics, equal to the sign-off's.

7 Sign-off
==========

Run 6 ended as below, with the record written rather than compared.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1184 s
   PASS  crossings    7 of 7 items passed, 200 s
   PASS  drc          3 of 3 items passed, 2153 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=44486 die_area_um2=24914 core_area_um2=23543 power_mw=66.963
   setup_slack_ns=0.029523 hold_slack_ns=0.008317 timed_endpoints=48799 exceptions=34 excepted_endpoints=8348
   SIGNOFF PASS krosnova_cnm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check of ``make signoff`` passed in run 6: utilization, Vt share,
sensor ring and sensor-pin IR, the clock report, the scan shift check
through all 16 chains, the four-state check on RTL and netlist, the
exception report and its case, the path report, and the hand-off checks.
The main figures against run 5 are listed below.

.. table:: Run 6 against run 5

   ===================================  ==============  ==============
   Figure                               Run 5           Run 6
   ===================================  ==============  ==============
   Setup slack, SS (ps)                 +33.7           +29.5
   Hold slack, FF (ps)                  +2.0            +8.3
   Standard cells                       50,976          51,552
   Power at TT, workload (mW)           66.6            67.0
   Static IR drop, VDD and VSS          0.94%           0.93%, 0.87%
   Clock skew and insertion, SS (ps)    31.2, 252.5     25.5, 256.8
   Clock pin slew, TT (ps)              33.5            29.5
   SLVT share                           4.01%           3.78%
   IR at the sensor pins, VDD and VSS   0.084%, 0.036%  0.083%, 0.036%
   Exceptions, excepted checks          30, 8,354       34, 8,348
   ===================================  ==============  ==============

Run 7 is recorded in ``release``.

8 Not checked
=============

The register-file timing rests on their typical-only view and the IR and
power figures on the stated macro power, so those figures are estimates.
The sign-off DRC deck ran on 52 of the die's 260 windows. The false path to
``scan_out`` rests on the block's use, not on a proof. The flow's own
extraction still gives the leaf clock nets about 3 ps less than the
sign-off's, which the ECO's 5 ps margin covers.

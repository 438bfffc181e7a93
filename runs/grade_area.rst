.. ==========================================================================
.. grade_area.rst
.. Runs 33 to 42: release 1.4, the grade's area recovery
.. ==========================================================================

======================================================
Runs 33 to 42: release 1.4, the grade's area recovery
======================================================

Release 1.2 of the grade ``krosnova_cnm_1250`` started at 53.72% of the
slot's core against the specification's 50%, because its retimed rate
lanes added 1,819 flip-flops. Release 1.4 recovers that area in the
grade's RTL and synthesis and lays the grade out again on the same
outline, pins, register files, sensor and clock period. Its function is
release 1.3's to the cycle. Plan 12.5 gives the inventory, the changes and
their derivation. Design review 5 lists the review of that plan.

The runs are these. Run 33 is a set of synthesis trials of the grade's
sources with the flow's synthesis script, kept outside the repository,
whose rows each equal a later commit's synthesis. Run 34 is ``make
area_inventory`` before the first RTL change. Run 35 is the grade's flow
from synthesis to the final layout (``make grade_final``) at commit
85b80bc, judged at placement and at global routing. Run 36 is ``make
grade_ci_bench`` at the same commit (lock, design, bench, coverage and
mutants). Run 37 is ``make trace_compare_grade trace_compare_grade_case``
at commit beefd3b. Run 38 is ``make grade_signoff SIGNOFF_ARGS=--record``
at commit beefd3b on run 35's layout, with every own check of the grade.
Run 39 is CI on commit 59173f9. Run 40 is ``make signoff THREADS=4`` on a
clean checkout of commit b33d07f, which signed off all four configurations
(section 10). Run 41 is ``--release`` on the grade in run 40's build, and
run 42 is CI on commit 50cae1c.

1 Inventory (run 34)
====================

The inventory of plan 12.5 sets release 1.2's synthesized netlist beside
release 1.0's and release 1.1's RTL synthesized at 800 ps
(``runs/reports/grade_area_inventory.rpt``). Only the rate engine differs
in flip-flops, by 1,821, and its stages 4, 6 and 8 of release 1.2 carry
the three splits of the retiming beside the whole step. 2,915 flip-flops
load through an enable multiplexer, 1,760 of them in groups of one enable.

2 Changes (run 33)
==================

Each change is one commit in ``grade1250``, measured at synthesis on top of
the one before. The RTL changes keep every event edge, the class set's
sampling edge ``Sn + 8 + s`` and the divider at one quotient bit a stage.

.. table:: Changes and their synthesis, at 800 ps

   ======  =========  =============================================  ==========  =========  ========
   Change  Commit     What                                           Flip-flops  Cell area  Start
                                                                                 um2        util.
   ======  =========  =============================================  ==========  =========  ========
   1.2     a0743b8    release 1.2                                    13,235      7,359.5    53.72%
   A       041d75a    class set used at stage 4                      12,725      7,221.2    53.13%
   B       353dfbf    products in one stage                          12,158      6,914.2    51.82%
   C       a789bf7    limit rates beside the range test at stage 7   11,906      6,825.8    51.45%
   D1      564ff7b    clock gate for the drain's held words          11,906      6,707.7    50.95%
   D2      d723705    clock gates for the write-first words          11,906      6,585.1    50.43%
   E       e5105f1    synthesis at high effort                       11,906      6,494.3    50.04%
   ======  =========  =============================================  ==========  =========  ========

Other settings were tried on release 1.2's RTL in run 33 and not taken:
synthesis for area (7,341.0 um2, 18.5 um2 less), and clock gates inferred
by synthesis across the design (7,169.6 um2), whose 596 gates of four to
seven flip-flops came with their test enable tied low. After A to C the
lane equals release 1.1's with ``DIVIDE_STEP`` 1 apart from the stage
constants and their check, so the state word is written from stage 7 as in
release 1.0 and the delay line holds 10 registers.

The first attempt met the window of 49% to 51%, so no second or third
attempt was made.

3 Function (runs 36 and 37)
===========================

``make trace_compare_grade`` runs the grade's RTL and release 1.3's under
every run of 1.3's bench (its twelve runs and ``ready_lag``) and of the
grade's extra bench (five runs), each output port traced at every rising
edge of its clock, at 800 and 941 ps. All 18 runs are equal at both
periods. The case, a copy of the lane whose numerator stage reads the
arrival rate an edge early, differs in 16 of the 18 runs, first on
``mark_ce`` (for example ``workload FAIL first difference at clk edge 383
(306.600 ns): mark_ce 1 against 0``), and cut, unfinished, stopped and
missing runs fail.

The sign-off's bench checks on the RTL (run 36) passed with the whole
bench. Coverage is 100% of lines and branches, as in release 1.2. Mutants
are 29 of 30 caught and 19 of 20 control mutants, against 29 of 30 and 18
of 20 in release 1.2 (run 27). The survivors are 9 (a bit of
``u_prob.packed_bytes`` stuck at 0) and 90 (``sweep_next`` as the drain's
refresh condition), both outside the changed logic and both survivors of
releases 1.0 to 1.3 (record ``mutants``).

4 Placement (run 35)
====================

The start utilization is 50.04% (``make check_utilization``, target 50%
within one point) and 54.73% after placement, against 53.72% and 58.83% in
release 1.2. The floorplan derives its regions from the new netlist. Every
region stays under the 60% of plan 9.2, and the floorplan check passes
with 11,906 of 11,906 scan registers in 14 ``clk`` chains of 705 or 706.

.. table:: Region fill at placement

   ==================  ===============  ===============
   Region              Release 1.2      Release 1.4
                       (run 12)         (run 35)
   ==================  ===============  ===============
   Band west           50.1%            45.1%
   Band center         54.6%            52.2%
   Band east           47.0%            31.4%
   Bus gap             50.5%            44.1%
   North macro row     46.4%            40.5%
   South macro row     45.8%            38.0%
   Densest 10 um       58.6%            56.4%
   ==================  ===============  ===============

Placed timing at SS with ideal clocks, scan, gates, OCV and uncertainty is
-26.8 ps (TNS -147.1 ps), within the target of 5% of the period. Only the
products of stage 5 (``kp_term_s5``, ``ki_term_s5``, 12 endpoints on their
top bits), one ``fmax_s4`` bit at -10.4 ps and one numerator bit at -2.8 ps
miss. The worst path runs from ``kp_s4[2]`` through the partial products,
three full-adder levels and the carry chain. After the tree the flow's
repair met setup at +13.2 ps, and global routing at +16.3 ps with no
overflow, so detailed routing started.

.. code-block:: text

   Startpoint: u_engine.g_lane[1].u_lane.kp_s4[2]$_DFF_P_
   Endpoint: u_engine.g_lane[1].u_lane.kp_term_s5[24]$_DFF_P_
        2    2.0   47.0   85.4   85.4 ^ u_engine.g_lane[1].u_lane.kp_s4[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
       22   13.3   73.2   50.1  221.7 ^ _044880_/Y (OR2x2_ASAP7_75t_SL)
        3    2.9   76.9   40.4  455.6 v _058485_/CON (FAx1_ASAP7_75t_L)
        1    0.6   21.8   26.2  756.6 ^ _058627_/Y (XNOR2x1_ASAP7_75t_L)
                                 729.8   data required time
                                 -26.8   slack (VIOLATED)

5 Layout (run 35)
=================

.. figure:: grade_area_layout.png

   The final layout of release 1.4, written by ``flow/finish.tcl`` in run 35.

The stages below are the layout tool's figures, at SS for setup and FF for
hold. The whole flow from synthesis to the final database took about 12
minutes on four threads (synthesis 2 min 12 s at high effort).

.. table:: Run 35 by stage

   ===========  =========  ========  ========  =====  ======  ========
   Stage        Setup ps   Hold ps   Overflow  DRC    Cells   Area um2
   ===========  =========  ========  ========  =====  ======  ========
   placement    -26.81     +9.73     n/a       n/a    45,648  13,005
   clock tree   +13.21     +9.78     n/a       n/a    48,457  13,342
   global rte   +16.29     +6.45     0         n/a    48,440  13,344
   detail rte   +17.15     +4.71     0         0      48,440  13,344
   ECO          +17.14     +9.37     0         0      49,491  13,424
   ===========  =========  ========  ========  =====  ======  ========

6 Sign-off (run 38)
===================

Run 38 ended with ``SIGNOFF PASS krosnova_cnm_1250: 28 passed``, with its
goals 8 of 8 (power at most 76.41 mW, hold at least +3.513 ps and at least
+5.043 ps in func at FF) and the grade's new row written to
``signoff.csv``. Synthesis of the final netlist at high effort kept
11,906 registers and 80 clock gates (65 of release 1.2 and 15 new), and
the sign-off's equiv, rtl and crossings checks passed on it.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2322 s
   PASS  power        5 of 5 items passed, 2378 s
   PASS  rtl          7 of 7 items passed, 2504 s
           note: not a full proof: 178 of 38435 compare points rest on 20000 random cycles
   PASS  gatesim      24 of 24 items passed, 3117 s
   PASS  mutants      2 of 2 items passed, 3251 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS krosnova_cnm_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Sign-off figures, releases 1.2 (run 27) and 1.4 (run 38)

   ==========================================  ==============  ==============
   Figure                                      Release 1.2     Release 1.4
   ==========================================  ==============  ==============
   Cells after synthesis, flip-flops           48,399, 13,235  42,049, 11,906
   Cells after layout                          55,909          49,491
   Cell area after layout (um2)                8,983.3         8,016.7
   Start utilization                           53.72%          50.04%
   Setup at SS, func and shift                 +28.3, +4,009   +24.3, +3,884
                                               ps              ps
   Hold at FF, func and shift                  +5.0, +3.5 ps   +11.1, +11.1 ps
   Clock skew and insertion at SS              29.4, 266.3 ps  29.0, 273.2 ps
   (``make check_clock``)
   SLVT share of cells                         4.59%           4.54%
   Static IR drop, VDD and VSS                 0.81%, 0.88%    1.22%, 1.21%
   IR drop at the sensor pins, VDD and VSS     0.087%, 0.038%  0.087%, 0.038%
   Wire length                                 346,821 um      317,582 um
   ==========================================  ==============  ==============

The worst static drop of both releases lies at the same place, near (179,
28) um at the south-east of the core, where it rose from 5.67 mV to 8.54
mV. Its cause was not traced further. It stays inside the limit of 3%.

7 Power (run 38)
================

Power is the sign-off's figure at TT on the workload's activity. The
register files and the sensor count at the power that the specification
states for them, so they are the same in both releases.

.. table:: Power at TT on the workload (mW)

   ============================  ===========  ===========  ========
   Part                          Release 1.2  Release 1.4  Change
   ============================  ===========  ===========  ========
   Total                         76.41        69.67        -6.74
   Register files and sensor     43.61        43.60        -0.01
   Clock network                 6.69         5.21         -1.49
   Sequential                    16.84        12.68        -4.15
   Combinational                 9.27         8.18         -1.09
   Leakage, within the above     0.040        0.036        -0.004
   ============================  ===========  ===========  ========

The sequential part falls most, because 1,329 flip-flops went and the
1,760 behind the new gates are clocked only on a drain write or a
collision. The clock network drives 1,329 fewer sinks, and the 15 new
gates hold their subtrees still in most cycles. The combinational part
falls with the 6,350 fewer cells (the enable multiplexers and the
retiming's adders) and 8% less wire. Leakage is 0.05% of the total, so no
threshold swap after routing was made: moving positive-slack cells to a
higher threshold could recover at most some of 0.036 mW.

8 Hand-off (run 38)
===================

``make grade_handoff`` wrote the views of release 1.4 from its final
layout. The own checks of run 38 passed: the constraints of every mode and
corner equal the sign-off's (11 and 15 groups, within 1.0 ps), the timing
models give the flat block's worst slack of every port group within 0.49
ps and its clock insertion within 0.09 ps (48 and 60 rows within 2 ps),
and the abstract passes 19 of 19 rows. ``make grade_frozen_checks``
passed 8 of 8: the abstract and the pin order equal release 1.0's, which
are release 1.2's too, and its case with one pin moved 0.192 um fails.

Release 1.2's models (run 27) against release 1.4's, by
``scripts/compare_models.py --two-models``, differ as a new layout must:
``clk`` insertion at SS 4.1 ps later at the earliest and 2.9 ps at the
latest sink, the latest ``pclk`` sink 9.8 ps later, and the worst slack of
the port groups moved by up to 116 ps of APB setup slack, most of it on
the pessimistic side (``runs/reports/grade_area_models_against_12.rpt``).
Integration notes 9.1 give the figures a chip needs.

9 Not checked
=============

- No proof pairs the new lane's stages with release 1.1's lane stage by
  stage, and no assertion holds the write-first hit flag. The traces of
  all 18 bench runs and the sign-off's bench, gatesim and proofs cover
  them.
- The cause of the higher static IR drop (1.22% against 0.88%) was not
  traced.
- The mean clock arrivals with derates that integration notes 9 give for
  release 1.2 were not tabulated again.
- No threshold swap after routing was tried, since leakage is 0.036 mW.
- Run 33's trials ran outside the repository. Each row's netlist equals
  the synthesis of the commit named in section 2, whose figures run 35's
  synthesis gave again for the last row.

10 Clean sign-off (runs 40 to 42)
=================================

Run 40, ``make signoff THREADS=4`` on a clean checkout of commit b33d07f
with an empty build, ended with exit status 0 after 2 h 25 min.

.. code-block:: text

   SIGNOFF PASS krosnova_cnm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS krosnova_cnm_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS krosnova_cnm-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS krosnova_cnm-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The grade's record check passed 19 of 19 against run 38's row, and its
final DEF equals run 35's byte for byte. The DEF files of releases 1.0,
1.1 and 1.3 equal run 27's byte for byte. Every own check of the four
configurations passed on its first run, the hand-off cases of 1.1 and 1.3
included, so the order of commit ebdd814 holds in a whole run. CI passed
on commit 59173f9 in 12 min 58 s (run 39) and on commit 50cae1c in 14 min
13 s (run 42), within the aim of 20 minutes; the grade's synthesis at high
effort takes 2 min 12 s of it.

Run 41, ``signoff run signoff/krosnova_cnm_1250.toml --release`` on run
40's build, ended with ``SIGNOFF PASS krosnova_cnm_1250: 29 passed`` in 1 h
4 min, so release 1.4 is commit b33d07f. Later commits add records and
documents only.


.. ==========================================================================
.. grade.rst
.. Runs 10 to 24: the 1,250 MHz grade
.. ==========================================================================

======================================
Runs 10 to 24: the 1,250 MHz grade
======================================

The grade ``krosnova_cnm_1250`` is release 1.1 with ``clk`` at 800 ps at SS
(plan 12). Its sources are release 1.1's patched copy with the files of
``grade1250`` put in place by make, and its flow is release 1.0's, run on
its own build folder with the scan outputs gated in the flow. The runs
below took it from the budget on the 1.0 layout to its sign-off. Each used
four threads up to placement and eight from the clock tree on, except
where named.

1 Budget on the 1.0 layout (run 10)
===================================

Run 10 timed the final layout of release 1.0 (run 9's build, equal to run
6) at SS with its sign-off parasitics and the grade's functional
constraints, by ``scripts/report_setup_classes.tcl``. The worst endpoint
was ``kp_term_s5`` at -111.48 ps (TNS -57,073.6 ps), and every class of the
rate lane, the drain and the counter banks missed. Plan 12.1 lists the
classes. The figures equal those at 941 ps less 141 ps, since layout,
clock tree and parasitics are the same.

2 Release 1.1's RTL at 800 ps (run 11)
======================================

Run 11 is ``make grade_place`` at commit 52be711, with release 1.1's RTL
unchanged and only the constraints at 800 ps. Synthesis at 800 ps used
the faster flavours (11.9% SLVT, 13.5% LVT) and gave 45,102 cells. At
placement, with ideal clocks, only the rate lane still missed.

.. table:: Setup classes at placement, runs 11 and 12 (ps)

   ==============================================  ==========  ==========
   Class                                           Run 11      Run 12
   ==============================================  ==========  ==========
   Divider remainders                              -51.0       -7.6
   Divider quotient bits                           -16.4       +5.7
   Products ``Kp * e`` (stage 5, then 6 and 7)     -2.1        +22.6
   ``F'`` (stage 7, then 9)                        -1.0        +64.7
   Drain step sums, ``arr_carry``                  -0.2        +22.4
   Drain step sums, ``arr_low``                    +9.3        +21.9
   Error and event flag (stage 4, then 5)          >= +30      +31.8
   Counter bank write-first data                   >= +30      +50.1
   ==============================================  ==========  ==========

The drain, the counter banks and every class outside the rate lane met
800 ps at placement without a change of their own, which answers review
finding P2 (design review 4). At that commit the flow did not yet gate the
scan outputs, so ``scan_out`` was timed in ``func`` against the shift
budget, which the table leaves out.

3 Retimed rate lane (run 12)
============================

Run 12 is ``make grade_final`` on commit db6ae58, the rate lane of plan
12.2. Synthesis gave 48,418 cells, 1,819 flip-flops more than run 11.
Placement met the target of 5% of the period, and the remaining miss, the
one-bit divider stages at -7.6 ps, was repaired after the clock tree.

.. table:: Run 12 by stage (SS setup, FF hold, layout tool's figures)

   ===========  ==========  ==========  ========  =====  ======
   Stage        Setup ps    Hold ps     Overflow  DRC    Cells
   ===========  ==========  ==========  ========  =====  ======
   placement    -7.56       +9.83       n/a       n/a    52,131
   clock tree   +20.59      +9.84       n/a       n/a    54,994
   global rte   +27.21      +4.57       0         n/a    55,004
   detail rte   +32.17      +5.48       0         0      55,004
   ECO          +31.83      +10.62      0         0      56,130
   ===========  ==========  ==========  ========  =====  ======

The start utilization is 53.72%, the fullest band region at placement
54.6%, and the densest 10 um window 58.6% (plan 12.3). ``make
grade_equiv`` and ``make grade_equiv_final`` proved the placed and the
final netlists equivalent to the grade's RTL, with ``scan_out`` kept and
``scan_en`` held at 0.

4 First sign-offs (runs 13 and 14)
==================================

Run 13 (``make grade_signoff THREADS=8 SIGNOFF_ARGS=--record`` at commit
fb82724) stopped at once with ``SIGNOFF ERROR``: an open item under a key of
the configuration must name one of its checks, and the start utilization
is the project's own figure. It moved to a key without a colon.

Run 14 is the same command at commit bdc1a41. It ended with ``SIGNOFF FAIL
krosnova_cnm_1250 (not signed off): 23 passed; failed: coverage, mutants,
gatesim, electrical; open: bench``, and wrote the grade's first row of
``signoff.csv`` (setup +37.7 ps, hold +8.9 ps). Its findings were these.

- ``electrical``: "16 ports meet logic with no buffer or pad between:
  scan_out[0], ...". ``buffer_ports`` leaves out an output that case
  analysis holds constant, and ``func`` holds each gated scan output at 0.
  The stitching now adds a port buffer after each gate (commit f55b952).
- ``bench``, ``coverage``, ``mutants`` and ``gatesim``: the locked
  ``reset_hold`` run fails at 800 ps by its own stimulus check (fault F2,
  design review 4), and coverage and mutants need every run to pass. These
  are open items in ``signoff/pending``.

The project's checks after run 14 were cut short, because a rebuild from
stage 6 was started before they had ended. Those that had run passed:
start utilization 53.72%, SLVT share 4.48%, sensor ring clear, IR at the
sensor's pins 0.086% and 0.038%, clock skew 28.8 ps and insertion 259.6 ps
at SS, all 16 chains in the scan shift check, the four-state check on the
RTL and the final netlist, and the hand-off constraints against sign-off
(0.00 ps in every port group of both modes at SS, TT and FF).

5 Stand-in for coverage and mutants (run 15)
============================================

Run 15 is ``make grade_stand_in THREADS=4`` at commit b4ee806. It runs
coverage and mutants on a copy of the grade's design description without
``reset_hold``, to give figures for the two open items. It is not the
grade's sign-off.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 302 s
   PASS  mutants      2 of 2 items passed, 914 s
   lines: 100 % (at least 90), 679 of 679 covered
   branches: 100 % (at least 90), 231 of 231 covered
   all: 93.333 % (at least 85), 28 of 30 caught
   control: 90 % (at least 70), 18 of 20 caught

Survivors 9, 90 and 104 are those of releases 1.0 and 1.1 (record
``mutants``). Survivor 12, ``u_sync.u_core_status.dirty`` stuck at 0, is
new. Before fault F1 was fixed, a status snapshot lost in an APB reset also
held ``CORE_READY`` low, and the bench caught it there. In the grade only
``SWEEP_COUNT`` shows it.

6 Repeated status snapshot (run 16)
===================================

Survivor 12 of run 15 changes the status link's ``dirty`` flag, which marks
a ``SWEEP_COUNT`` snapshot that an APB reset dropped in flight. The grade's
extra bench gained the run ``snapshot_resend`` (commit 4d9eac7): an APB
reset at six offsets around a sweep start, after which the repeated
snapshot must land within the reference model's resync window. The run was
seen to fail with the mutant on. Run 16 is ``make grade_stand_in`` at that
commit (its commit message calls it run 17, before the runs were
numbered here).

.. code-block:: text

   all: 96.667 % (at least 85), 29 of 30 caught
   control: 90 % (at least 70), 18 of 20 caught

Survivors 9, 90 and 104 remain, those of releases 1.0 and 1.1, none
observable at a port (record ``mutants``).

The stand-in target was removed at commit a520064, once the sign-off's own
coverage and mutants of the grade could run with the whole bench (runs 20
and 23, sections 11 and 14); its figures of runs 15 and 16 are no longer
sign-off figures.

7 Pins from release 1.0 and the pinned thread count
===================================================

The first ``make grade_frozen_checks`` failed: the pin placer follows the
netlist, and with the grade's netlist it moved 196 of the 303 pins, so the
abstract and the pin order differed from release 1.0's. A drop-in needs
1.0's pins, so the grade's pin stage now copies them from 1.0's pin-stage
DEF (``flow/pins.tcl`` with ``PIN_SOURCE``, commit ae719dc), and that DEF is
an input of every grade stage. ``make signoff`` therefore builds 1.0's pins
before both chains start.

With the copied pins the grade placed at -6.7 ps against 800 ps (5% allows
-40 ps) and ended the ECO stage at +22.7 ps setup and +12.5 ps hold in the
layout tool's estimate. The layout repeats exactly only at one thread
count, so the grade's is pinned at 4, as release 1.0's is by ``make signoff
THREADS=4`` (commit ae62a0e). Rebuilt at 4 threads, the grade gave the same
stage figures as at 8 (rows of run 17 in the run table).

8 The locked testbench at 800 ps
================================

Eleven of the locked testbench's twelve runs pass on the grade's RTL and
on its synthesized and final netlists, each against the locked reference
model at the grade's period (runs 17 and 18). The twelfth, ``reset_hold``,
fails by its own stimulus check (fault F2, design review 4): its commit
completes 4.183 ns, 5.2 ``clk`` periods, before sweep 5, inside the window
of interface 6.3 in which the sweep that takes a set is not defined. The
model then expects the set from sweep 6, while the core takes it at sweep
5, and marks on queues 216 and 456 follow. The stimulus times are fixed in
the locked testbench, so the run stays failing and is listed as open.
Section 11 finds the cause in the stimulus and corrects it, and section 13
traces the closed-loop figure below.

The figure of the closed-loop run is 37 sweeps to settle at 800 ps,
against 25 at 941 ps in releases 1.0 and 1.1, within the bench's bound of
40. The run compares the core with the model's own prediction from the
same stimulus, which gave 37 as well, so the figure is the model's and not
a change of function. The testbench times its APB writes in ns, so at 800
ps the loop starts at a later ``clk`` edge, and each marker's random
generator, which advances every edge from reset (interface 3.6), gives
other draws to the loop's departures. This is reasoning from the bench and
the specification; the draws of the two periods were not compared.

9 Sign-off of the grade (runs 17 and 18)
========================================

Run 17 is ``make grade_signoff SIGNOFF_ARGS=--record`` at commit ae62a0e,
at four threads throughout, on the layout of section 7. It wrote the
grade's row of ``signoff.csv``. Run 18 is ``make signoff THREADS=4`` on a
clean checkout of commit bb154cd (section 10); its grade chain rebuilt the
grade from its sources and gave every figure of run 17 again, the layout
picture byte for byte, and its ``record`` check passed against run 17's
row. The verdict lines of run 18 are these.

.. code-block:: text

   SIGNOFF OPEN krosnova_cnm_1250 (not signed off): 25 passed; open: bench,
   coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt,
   levels, faults

Run 17 counted 24 passed checks. The one more of run 18 is taken to be
``record``, which compared run 18's figures with the row that run 17
wrote; run 17's own list of checks was not kept. Every open item is the locked ``reset_hold`` run (section 8):
``bench`` fails that run alone, ``gatesim`` fails it alone on the
synthesized and on the final netlist from each of its four starting
states, and ``coverage`` and ``mutants`` can't be judged while it fails.

.. table:: Worst slack by mode and corner, run 18 (ps)

   =====  ======  ========  ======  ============  ===========
   Mode   Corner  Setup     Hold    Output setup  Output hold
   =====  ======  ========  ======  ============  ===========
   func   SS      +28.3     +36.7   +115.8        +124.1
   func   TT      +246.2    +18.3   +176.1        +82.6
   func   FF      +288.1    +5.0    +210.5        +58.6
   shift  SS      +4008.8   +25.8   +4728.1       +124.1
   shift  TT      +4494.9   +13.3   +4814.6       +82.6
   shift  FF      +4765.9   +3.5    +4861.4       +58.6
   =====  ======  ========  ======  ============  ===========

The worst setup path at SS runs from ``kp_term_s7`` to ``bounded_s8`` of
lane 2, the clamp of ``J + I + P`` (595 ps of delay in 18 cells); the next
class is the low half of ``Ki * e`` at stage 6, +30.6 ps. The worst hold
paths at FF are input paths: ``scan_in[10]`` to the first stage of a
synchronizer in shift mode (+3.5 ps) and ``arr_bytes[34]`` in ``func``
(+5.0 ps), each through the hold buffers of the ECO stage. The excerpts
``grade_setup_func_SS``, ``grade_hold_func_FF`` and ``grade_hold_shift_FF``
in ``runs/reports`` list the first ten endpoints of each.

The project's own checks of the grade, all run in run 18 and all passing:

.. table:: Own checks of the grade, run 18

   ==========================================  ==========================================
   Check                                       Result
   ==========================================  ==========================================
   ``make check_utilization``                  53.72% at the start, bound 53 to 55%;
                                               58.83% after placement
   ``make check_vt_share``                     SLVT 4.59% of 55,909 cells (limit 35%)
   ``make check_sensor_ring``                  0 cells, 0 M1 to M4 shapes
   ``make check_sensor_ir``                    0.087% VDD, 0.038% VSS (limit 1.5%)
   ``make check_clock``                        SS skew 29.4 ps (3.7% of 800 ps),
                                               insertion 266.3 ps; FF 20.4 ps, 161.6 ps
   ``make scan_check``                         16 chains, 13,235 scan registers
   ``make xcheck``                             no control output unknown after reset,
                                               RTL and final netlist
   ``make check_floorplan``, gate case         pass; the case fails as intended
   ``make check_handoff``                      constraints 0.00 ps in every port group of
                                               both modes at SS, TT and FF; models within
                                               0.62 ps a group and 0.09 ps on the clock
                                               tree (APB address inputs flagged
                                               pessimistic, up to 6.0 ps setup and 26.9 ps
                                               hold at one port); abstract 19 of 19
   ``make report_exceptions``, case            33 exceptions, every statement matched; the
                                               800 ps bounds cover 1, 37 and 852
                                               endpoints; the case with a 1,000 ps bound
                                               fails as intended
   ``make scan_enable_delay``                  299.8 to 1,327.7 ps at SS
   ``make equiv``, ``make equiv_final``        placed and final netlists equivalent to
                                               the RTL
   ``make grade_frozen_checks``                abstract and pin order equal 1.0's, 8 of
                                               8; the moved-pin case fails as intended
   ==========================================  ==========================================

The excerpts ``grade_measure``, ``grade_handoff_checks``,
``grade_exceptions``, ``grade_scan_enable`` and ``grade_frozen_abstract``
in ``runs/reports`` hold these reports as run 18 wrote them.

10 Release run (run 18)
=======================

Run 18 is ``make signoff THREADS=4`` on a clean checkout of commit bb154cd,
with ``build`` an empty folder, on a machine that held no earlier build. It
built release 1.0's pins first, then release 1.0 with its ECO of release
1.1 beside the grade, each at four threads, and last the grade's abstract
against 1.0's. It took 2 h 41 min and ended with exit status 0. Its verdict
lines are these.

.. code-block:: text

   SIGNOFF PASS krosnova_cnm: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF OPEN krosnova_cnm_1250 (not signed off): 25 passed; open: bench,
   coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt,
   levels, faults
   SIGNOFF PASS krosnova_cnm-eco1: 30 passed; not applicable: antenna,
   rebuilt, levels, faults

Each ``record`` check passed against the configuration's row of
``signoff.csv``: release 1.0 at +29.5 ps setup and +8.3 ps hold, release
1.1 at +29.5 ps and +8.4 ps, and the grade at +28.3 ps and +3.5 ps, so
``signoff.csv`` was not changed. Every own check of the three
configurations passed, and each failing case failed as intended. The
grade's layout stages gave the figures of run 17 (run table), and its
layout picture, ``runs/grade_layout.png``, equals run 17's byte for byte.

Commits after bb154cd change only records and documents, so run 18 stands
for them.

Not checked, or not passed, in run 18 (section 14 gives run 23):

- The grade is not signed off: the locked ``reset_hold`` run fails at 800
  ps by its own stimulus check, and with it coverage, mutants and the
  netlist runs of that test (section 8). The stand-in figures of runs 15
  and 16 are not the sign-off's.
- The grade's start utilization of 53.72% is above the specification's
  50%, from the fixed outline and the retiming's flip-flops (plan 12.3).
- Hold at FF is +3.5 ps, on an input path from ``scan_in``.
- ``signoff run --release`` was not run on the grade, since its sign-off
  is not a pass.
- The grade's abstract and timing models were not read in a chip, as for
  releases 1.0 and 1.1.

11 The commit window in the bench's run reset_hold (runs 19 and 20)
===================================================================

The cause of section 8 lay in the stimulus: in the sensor-reset half of
``reset_hold``, the bench wrote ``COMMIT_CORE`` and ``RELEASE`` directly to
a core out of reset, without the commit window that every other run uses,
so the command's landing followed the ``clk`` period. Commit ea57e81 sends
those two commands through ``commit_core`` and asserts that the half's
traffic completes while ``sens_rst_n`` is low; ``eco/eco1/tb.patch`` only
follows the base file's line numbers. Record ``reset_hold`` gives the
cause from the log, the whole diff, the runs before and after at both
periods, and every other direct core command of the bench with the reason
why its sweep doesn't matter.

Run 20 is the sign-off's lock, design, bench, coverage and mutant checks of
the three configurations at commit ea57e81 (``make bench``, ``make
eco1_bench``, ``make grade_ci_bench``, four threads each). ``reset_hold``
passed in each, at 941 ps for releases 1.0 and 1.1 and at 800 ps for the
grade, with no ``STIMULUS`` line.

12 The grade against release 1.1 by trace (run 21)
==================================================

The grade is to do what release 1.1 does, to the cycle, apart from the
``CORE_READY`` fix of fault F1. ``make trace_compare`` shows it by
simulation: it runs the grade's RTL and release 1.1's RTL with
``grade1250/status.patch`` applied under the same twelve bench runs at the
same period, once at 941 ps and once at 800 ps, each with a second top,
``tests/trace/output_trace.sv``, that records every output port at every
rising edge of its own clock (``clk`` for the mark, PFC and 14 scan
outputs, ``pclk`` for the APB outputs and ``scan_out[14]``, ``sens_clk``
for ``temp_alarm`` and ``scan_out[15]``, as in the functional
constraints). ``scripts/compare_traces.py`` then requires, run by run,
equal edge counts for each clock and the same value of every port at every
edge; it fails on a difference, on a missing or cut trace, on a simulator
exit status other than 0 and on a log without one bench verdict.

Run 21 is ``make ci_traces`` at commit a520064 (1 min 5 s). At both
periods all twelve runs are equal, and every run passed the bench on both
RTLs:

.. code-block:: text

   at 941 ps: trace_compare: 12 of 12 runs equal (e.g. alarm: clk 35,404,
              pclk 3,332, sens_clk 1,666 edges, 31,415 changes)
   at 800 ps: trace_compare: 12 of 12 runs equal (alarm: clk 41,593,
              pclk 3,328, sens_clk 1,664 edges, 36,840 changes)

``make trace_compare_case`` compares the grade with release 1.1 without
``status.patch`` at 800 ps, where F1 moves ``CORE_READY``. It fails, as it
must: ten of the twelve runs differ, first at ``pclk`` edge 18 (173.217
ns), where ``apb_prdata`` reads ``STATUS`` as 0000001a against the grade's
0000001b (bit 0, ``CORE_READY``), and the bench fails on release 1.1 in
those runs. It also fails on a copy of the grade's runs with one trace cut,
one log without its verdict and one run removed, naming each. The whole
report is ``runs/reports/grade_trace_compare.rpt``.

13 The closed-loop figure traced (run 21)
=========================================

Section 8 took the closed-loop figure of 37 sweeps at 800 ps, against 25
at 941 ps, to come from the bench's APB writes timed in ns, by reasoning.
``make loop_trace`` traces it. It runs the bench's run ``loop`` on the
grade's RTL at 941 and 800 ps and on release 1.1's at 941 ps, each with
``tests/trace/loop_probe.sv`` beside the bench, which records the end of
each ``COMMAND`` write, every mark decision of marker 0 (the loop's
departure lane) with its random byte and probability, and the loop
sender's sent bytes, departures counted and marks with the model's depth
for every sweep. ``scripts/loop_trace.py`` checks that each figure equals
the one recomputed from the depths, that each sweep's draws give the
sender's counts and marks, and that the grade at 941 ps gives release
1.1's figure. In run 21 (excerpt ``runs/reports/grade_loop_trace.rpt``):

.. code-block:: text

   Run               last COMMAND write       loop start   figure  recomputed  bench
   grade_0.941         653.217 ns, edge   694   sweep  5 (edge  1015)    25      25      PASS
   eco1_0.941          653.217 ns, edge   694   sweep  5 (edge  1015)    25      25      PASS
   grade_0.8           693.217 ns, edge   866   sweep  6 (edge  1186)    37      37      PASS

The grade's RTL gives 25 at 941 ps, as release 1.1, with every sweep of the
loop equal. The cause of 37 at 800 ps, from the runs:

- The stimulus is timed in ns. The last ``COMMAND`` write before the loop
  (the ``RELEASE`` of its set) completes at 653.217 ns at 941 ps, ``clk``
  edge 694, and at 693.217 ns at 800 ps, edge 866: the same APB traffic
  spans more ``clk`` edges at the shorter period. The loop starts at the
  sweep after the one that takes that command, so it starts at sweep 5
  (edge 1,015) at 941 ps and at sweep 6 (edge 1,186) at 800 ps, 171 edges,
  one sweep, later.
- The marker's random byte follows the edge count from reset alone: at
  each of the 16,252 ``clk`` edges at which both runs decide a mark, the
  byte is the same. Starting one sweep later, each sweep of the loop meets
  the draws of other edges.
- Loop sweeps 0 to 10 are equal at both periods in sent bytes, counts,
  marks and depth: the queue's probability is 0 in each, so no draw marks.
  At loop sweep 11 the probability is 54 at both periods, and 35 of
  the 131 departures counted draw a byte under it at 941 ps against 27 at
  800 ps. The sender's next rate then differs (49,075 against 53,165
  bytes), and the two loops part: the depth first stays within 16,384 of
  ``Dref`` after 25 sweeps at 941 ps and after 37 at 800 ps.

So the figure is the bench's and the model's, from the loop's start edge
and the marker's draws, and not a change of function; the bound of 40
holds at both periods. ``make loop_trace_case`` asks the 800 ps run for the
941 ps figure and fails, as it must.

14 Sign-off of release 1.2 (runs 23 and 24)
===========================================

Run 23 is ``make signoff THREADS=4`` on a clean checkout of commit a0743b8,
with ``build`` an empty folder. Its code equals that of a520064; the later
commit adds only records. It built release 1.0's pins first, then release
1.0 with its ECO of release 1.1 beside the grade, each at four threads, and
last the grade's abstract against 1.0's. It ended with exit status 0, and
its verdict lines are these.

.. code-block:: text

   SIGNOFF PASS krosnova_cnm: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS krosnova_cnm_1250: 29 passed; not applicable: frozen,
   antenna, rebuilt, levels, faults
   SIGNOFF PASS krosnova_cnm-eco1: 30 passed; not applicable: antenna,
   rebuilt, levels, faults

Each ``record`` check passed against its row of ``signoff.csv``. The
grade's figures equal those of runs 17 and 18 (setup +28.3 ps, hold +3.5
ps, power 76.41 mW, loop figure 37, 48,399 cells at synthesis), so its row
was not recorded again. Against run 18, the grade gains four passed
checks: ``bench``, ``coverage``, ``mutants`` and ``gatesim``. The
testbench's twelve runs pass at 800 ps on the RTL and on the synthesized
and final netlists; coverage is 100% of 679 lines and 231 branches; the
mutant checks catch 29 of 30 and 18 of 20, with survivors 9, 90 and 104,
those of releases 1.0 and 1.1, and mutant 12 caught by the grade's extra
bench (``snapshot_resend``). Releases 1.0 and 1.1 give +29.5 ps setup and
+8.3 and +8.4 ps hold, as in run 18, and coverage and mutants as in run 20.
Every own check of the three configurations passed, and each failing case
failed as intended. The grade's layout picture equals run 17's byte for
byte, as does release 1.0's.

Run 24 is ``signoff run signoff/krosnova_cnm_1250.toml -D
build=build/krosnova_cnm_1250 -j 4 --release`` on run 23's build, beside
the end of run 23 (72 min). It ended ``SIGNOFF PASS krosnova_cnm_1250: 29
passed``. Release bars judge coverage and mutants by the design's own bench
alone: 99.7% of lines, 99.6% of branches, and 28 of 30 and 18 of 20
mutants, above the bars of 90%, 85% and 70%.

So commit a0743b8 is release 1.2, with releases 1.0 and 1.1.

Not checked, or not passed, in run 23:

- The grade's start utilization of 53.72% is above the specification's
  50%, from the fixed outline and the retiming's flip-flops (plan 12.3;
  the one row of ``signoff/pending``, which the sign-off command does not
  judge).
- Hold at FF is +3.5 ps, on an input path from ``scan_in``.
- ``signoff run --release`` was run on the grade, not again on releases 1.0
  and 1.1.
- The grade's abstract and timing models were not read in a chip, as for
  releases 1.0 and 1.1.

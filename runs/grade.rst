.. ==========================================================================
.. grade.rst
.. Runs 10 to 16: the 1,250 MHz grade
.. ==========================================================================

======================================
Runs 10 to 16: the 1,250 MHz grade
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

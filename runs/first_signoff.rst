.. ==========================================================================
.. first_signoff.rst
.. Run 3: first full pass to GDS and the whole sign-off
.. ==========================================================================

==============================================
Run 3: first full pass to GDS and the sign-off
==============================================

Run 3 is ``make signoff THREADS=4`` on a clean checkout of commit f522723,
at ``RATE_LANES`` = 3. It built every stage from synthesis to the ECO
database and its GDS, the hand-off views, the equivalence of the placed
netlist with the RTL and the floorplan check, then ran the whole sign-off in
both modes at SS, TT and FF, and the project's own measurements. It took
43 minutes.

Verdict
=======

The sign-off ended as below. Of 33 checks, 27 passed, 5 had nothing to
judge, and two failed.

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 33 s
           fail unread_input: 10 unread inputs not listed under [[allow]]
           what = "unread_input": apb_paddr[0], apb_paddr[1], apb_pwdata[24],
           apb_pwdata[25], apb_pwdata[26] and 5 more
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for krosnova_cnm: run once
           with --record, and commit it
   SIGNOFF FAIL krosnova_cnm (not signed off): 27 passed; failed: structure,
   record; not applicable: frozen, antenna, rebuilt, levels, faults

The ten unread inputs are the two address bits below word alignment and
the eight data bits above bit 23, which no register of the interface
specification (section 4) has. They are now listed under ``[[allow]]`` with
that reason (commit ca86a61). The record check needs a first row of figures,
which run 4 writes with ``--record`` on the same layout.

Timing
======

Setup and hold slack of the sign-off, on extracted parasitics with 5%
derates, 28 ps and 8 ps uncertainty and 10% on the register files, are
listed below by mode and corner.

.. table:: Slack by mode and corner (ps)

   ======  ======  =======  ======
   Mode    Corner  Setup    Hold
   ======  ======  =======  ======
   func    SS      +33.7    +29.0
   func    TT      +296.2   +12.0
   func    FF      +350.4   +2.0
   shift   SS      +3923.8  +29.0
   shift   TT      +4449.2  +12.0
   shift   FF      +4740.1  +2.0
   ======  ======  =======  ======

Hold at FF has 2.0 ps of margin, which is thin. The paths through the
register files rest on their typical-only view and are estimates.

Clock, power and layout
=======================

The figures below come from the same run.

.. table:: Run 3 figures

   ==================================  ===================  ===================
   Figure                              Measured             Target
   ==================================  ===================  ===================
   clk insertion at SS (own script)    252.5 ps             300 ps (plan)
   clk global skew at SS (own script)  31.2 ps              40 ps (plan)
   clk insertion and skew at FF        157.2 ps, 24.8 ps    300 ps, 40 ps
   clock-pin slew at TT                33.5 ps              60 ps
   skew at port registers              9.3 ps               30 ps
   power at TT, workload run           66.6 mW              none
   of which register files and sensor  43.6 mW              43.4 mW stated
   static IR drop, worst rail          0.94% (6.56 mV)      3%
   IR drop at the sensor pins          0.084% VDD,          1.5%
                                       0.036% VSS
   start utilization                   50.45%               50%
   SLVT share of cells                 4.01%                35%
   cells in the sensor ring            0                    0
   signal shapes on M1 to M4 over it   0                    0
   standard cells as placed            50,976               about 50,000
   router and deck violations          0 and 0              0
   scan chains                         16, 11,416 flops     16
   ==================================  ===================  ===================

Every IR figure rests on the power that the requirements state for the
register files and the sensor, so it is an estimate. The deck ran on 52 of
the die's 260 windows, as the sign-off command chooses.

Review findings shown by this run
=================================

R9: the register files' clock pins hang on the register tree through their
own leaf buffers, and the clocks and electrical checks passed (clock-pin
slew 33.5 ps against 60 ps). R11: the macro power is 43.6 mW, against
43.4 mW from the stated figures, so the run-time Liberty copies carry
almost no power of their own. R12: the shift mode passed its slack at every
corner with ``temp_alarm`` held to 5 ns.

Run 4
=====

Run 4 repeated the sign-off on the layout of run 3 with ``--record``, after
the unread inputs were listed (commit ca86a61). Every check passed or had
nothing to judge:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 29 s
           note: unread inputs that are listed: 10
   PASS  mutants      2 of 2 items passed, 1908 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS krosnova_cnm: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Its figures equal those of run 3.

Run 5, ``make signoff THREADS=4`` on a clean checkout of commit 9245437,
rebuilt every stage and gave the same figures. It ended with
``SIGNOFF PASS krosnova_cnm: 29 passed`` and ``PASS record 19 of 19 items
passed``, and every measurement script passed.

What was not checked
====================

The record check compares nothing in a recording run, so it is judged from
the next run on. The
DRC deck covered a fifth of the die's windows. Gate-level simulation ran
without delays. The register files' timing rests on a typical view.

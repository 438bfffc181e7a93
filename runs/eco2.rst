.. ==========================================================================
.. eco2.rst
.. Runs 25 to 31: release 1.3, the CORE_READY rewire
.. ==========================================================================

=================================================
Runs 25 to 31: release 1.3, the CORE_READY rewire
=================================================

Release 1.3 fixes fault F1 of the design review in the 1,062.5 MHz block.
In releases 1.0 and 1.1, ``STATUS.CORE_READY`` is the synchronized ready
flag and-ed with the core's ready bit in the latest status snapshot, so
when a snapshot is in flight as the core becomes ready, ``CORE_READY``
rises up to one transfer later than the three ``pclk`` periods of
interface 4.2. Release 1.3 takes the flag alone, as the grade does, and
makes the change as a metal-only ECO on release 1.1's routed layout: every
cell of 1.1, fill and decap included, keeps its master and place, so only
metal and via masks change. The sources and scripts of 1.0, 1.1 and the
grade are unchanged, so ``make`` rebuilds each of their databases exactly.

Run 25 is ``signoff run signoff/krosnova_cnm_eco2.toml --record`` on the
working build, launched at commit c2da24a, whose configuration, patches
and stage script are those of the release commit, with the 1.0 and 1.1
layouts of run 23. It wrote the row of ``krosnova_cnm-eco2`` in ``runs/signoff.csv``.
Run 26 is ``make eco2_checks`` on the same build, every own check of 1.3.
Run 27 is ``make signoff THREADS=4`` on a clean checkout of commit
637b89e, which signed off all four configurations (section 11). Figures
below are those of runs 25 and 26 unless another run is named.

1 Netlist of release 1.1
========================

In the RTL the snapshot bit (``core_snapshot_ready``, bit 32 of the
``u_core_status`` link) reaches the logic only as ``core_ready_flag &&
core_snapshot_ready``. Any function that depends on a signal only through
its AND with the flag is unchanged when that signal is replaced by the
flag itself. The routed netlist of 1.1 (``pnr/13_eco1.v``) was read before
the stage was written, with the findings below.

.. table:: The two registers in release 1.1's netlist

   ==================  ======================================  ======================================
   Item                Snapshot bit                            Flag
   ==================  ======================================  ======================================
   Register            ``u_sync.u_core_status.dst_data[32]``   ``u_sync.core_ready_flag``
   Cell, pin in use    ``SDFHx1_ASAP7_75t_R``, QN only         ``SDFHx1_ASAP7_75t_R``, QN only
   QN net              ``_001074_``                            ``_011231_``
   Functional load     ``_051656_/A`` (``OR2x2``)              ``_051656_/B``
   Scan load           SI of ``u_sync.committed_core[489]``    SI of ``u_sync.u_core_flag_sync.meta[1]``
   ==================  ======================================  ======================================

Synthesis did not merge the bit into other logic. Both registers drive
their complement, and the one OR2 gate joins the two complements into the
complement of ``CORE_READY`` (net ``_017259_``), which feeds the read
multiplexer and the command logic. A scan chain passes through each
register. Moving ``_051656_/A`` to ``_011231_`` therefore makes the OR2
the complement of the flag alone, and the scan chains stay as they are.
No cell is needed. The link's held copy of the bit,
``u_sync.u_core_status.held[32]``, still feeds the link's change detector
(through ``_051348_`` and ``hold6976``), so a change of the core's ready
state still starts a snapshot.

2 Sources
=========

The changes to sources are patches in ``eco/eco2``, which make applies to
a copy of release 1.1's patched sources in ``build/krosnova_cnm/eco2/src``.

.. table:: Patches of release 1.3

   ==============  ===========================================================
   Patch           Change
   ==============  ===========================================================
   ``rtl.patch``   ``status_core_ready = core_ready_flag``. The link keeps its
                   33 bits, and ``core_snapshot_ready`` stays as an unread
                   output of it
   ``tb.patch``    The run ``ready_lag`` (section 5)
   ==============  ===========================================================

The snapshot bit is kept, not narrowed. The layout keeps ``held[32]`` and
its term in the link's change detector, so the 1.3 RTL must keep them too:
with a 32-bit link the RTL would start no snapshot when the core's ready
state changes, and the layout would. The design file, the constraints and
the reference model are those of 1.1. The design file keeps 1.1's twelve
bench runs, because the sign-off's bench check takes twelve at most.

3 ECO stage
===========

``make eco2_layout`` runs ``flow/eco2.tcl`` (stage 14) on ``pnr/13_eco1``.
It finds both registers by name, checks that each drives QN alone, takes
every input pin on the snapshot bit's net except the next scan flop's SI,
and stops if such a pin belongs to a buffer or an inverter, or if the net
reaches a port. It moves those pins to the flag's net, checks that the
snapshot bit's net keeps its scan load alone, destroys the wires of every
net whose pins changed, and reroutes them with incremental global routing
and the detailed router. It then compares every instance with the start,
by master, place, orientation and status, and stops on any difference,
before it writes the database, DEF, netlist, GDS and SPEF.

.. table:: Stage 14 (``pnr/reports/14_eco2_timing.rpt``)

   ===================  =====
   Figure               Value
   ===================  =====
   Pins moved           1
   Nets rerouted        2
   Router violations    0
   Antenna violations   0
   Route time           3 s
   Stage time           119 s
   ===================  =====

``runs/reports/eco2_changes.rpt`` is a copy of the stage's report.

4 Frozen layout and goals
=========================

The sign-off's frozen check compares the 1.3 layout with 1.1's DEF and
keeps base layers, pins, pin order, outline, clock tree and placement. All
six held in run 25. The goals and their bounds, derived from the netlist of
section 1, are listed below.

.. table:: Goals of the ECO (run 25)

   ==================  =====  ======  ==================================================
   Figure              Bound  Run 25  Derivation
   ==================  =====  ======  ==================================================
   ``cells_added``     0      0       a rewire of one pin
   ``cells_removed``   0      0       no cell, fill or decap is removed
   ``cells_resized``   0      0       no cell is resized
   ``cells_moved``     0      0       no cell moves
   ``nets_rerouted``   10     2       the snapshot bit's net and the flag's (2), and 8
                                      for neighbours that the router reroutes to clear
                                      spacing, as the 1.1 ECO needed on 1.0's layout
   ==================  =====  ======  ==================================================

The router moved no neighbour, so the sign-off counts the two nets of the
stage. Run 25 ended with ``SIGNOFF PASS krosnova_cnm-eco2: 29 passed;
not applicable: antenna, rebuilt, levels, faults, record`` (record is not
judged in the run that writes the row).

5 Testbench run ``ready_lag``
=============================

The run releases ``presetn`` at 34 ``clk`` offsets from S0, 124 edges
before it to 8 after it in steps of 4, each twice with the status polls one
``pclk`` period apart, after a reset of both domains. Each trial polls
``STATUS`` until ``CORE_READY`` is 1 and then reads ``SWEEP_COUNT``, and
the reference model judges every read, ``CORE_READY`` against its lag of
three ``pclk`` periods and ``SWEEP_COUNT`` against its refresh bound. No
model change was needed. The run simulates 17.7 us.

.. table:: The run on each release (the simulator, seed 1)

   ==================================  ======  ================================================
   Design                              Period  Result
   ==================================  ======  ================================================
   1.1 RTL (``ready_lag_case``)        941 ps  BENCH FAIL, 40 mismatches, each ``STATUS bit 0
                                               is 0, expected 1``
   1.3 RTL (``ready_lag``)             941 ps  BENCH PASS
   1.3 synthesized netlist             941 ps  BENCH PASS
   1.3 final netlist                   941 ps  BENCH PASS
   1.3 RTL (``trace_compare_eco2``)    800 ps  BENCH PASS
   ==================================  ======  ================================================

The first failing line on 1.1, at offset -80 (``presetn`` 74.8 ns before
S0), is::

   MISMATCH 6118.217 ns, clk edge 6501: APB read 004 data 0000001a: STATUS bit 0 is 0, expected 1; core ready changed 51.2 ns before; [4.2]

A probe of the sender's state, run beside the bench and not kept in the
repository, showed a snapshot in flight as the core became ready for
offsets -92 to -32 at 941 ps. There 1.1's ``CORE_READY`` lagged by 3.11 to
8.18 ``pclk`` periods and 1.3's by 2.11 to 2.20. Lags of 3.1 to 3.2 periods
on 1.1 lie inside the model's allowance, which counts three periods from
the access's setup edge, so 24 of those 32 trials fail on 1.1. The
first ``SWEEP_COUNT`` read after ``CORE_READY`` gave 1 in all 68 trials on
1.1, and 0 in 18 of them on 1.3, where the snapshot that counts sweep 0
was still on its way, within the refresh bound of interface 4.2.

The sign-off's bench and gate-level checks take at most twelve runs, the
number in 1.1's design file. ``ready_lag`` is therefore listed in
``krosnova_cnm-eco2`` as an extra bench of the same top, which the sign-off
runs for coverage and mutants, and ``make ready_lag`` runs it on 1.3's RTL
and on its synthesized and final netlists. Those netlist runs start from
the simulator's unknown state once each, where the sign-off would take
three random starts and all ones. This stays in ``signoff/pending`` as
``eco2_ready_lag_runs``.

Coverage and mutants with the whole bench and ``ready_lag`` (run 25) are
those of release 1.1: 99.7% of lines and 99.6% of branches, 29 of 30
mutants and 18 of 20 control mutants caught. The survivors are 9, 90 and
104, the three of 1.1, none in ``cnm_config_sync``. The one mutant drawn on
the changed logic, 93 (``core_ready_flag``, which alone now makes
``CORE_READY``, inverted), is caught by ``counting``.

6 Proofs
========

Three proofs compare the final netlist, each with ``scan_en`` held at 0.

.. table:: Proofs of the final netlist (run 25 and commit d3072d6)

   ====================  ========================================  ====================================================
   Proof                 Against                                   Result
   ====================  ========================================  ====================================================
   sign-off ``equiv``    1.3's synthesized netlist                 88 of 88 outputs, 11,416 of 11,416 next states,
                         (``eco2/synth``)                          11,415 of 11,415 clocks and resets, 2,628 macro
                                                                   inputs; PASS
   sign-off ``rtl``      1.3's RTL                                 88 of 88 outputs, 11,233 of 11,416 next states by
                                                                   proof, the other 183 (``u_drain.arr_carry``, the
                                                                   ``ki_term`` stages) over 64 random runs of 20,000
                                                                   cycles; PASS
   ``make eco2_equiv``   1.3's RTL (reference with every port)     EQUIVALENT, 11,481 stores on each side
   ====================  ========================================  ====================================================

The change leaves one flip-flop without a functional load,
``u_sync.u_core_status.dst_data[32]`` (the snapshot bit), which keeps its
clock, its D input from ``held[32]`` and its scan load. Synthesis of the 1.3
RTL drops it, as nothing reads it (11,415 registers against 1.1's 11,416).
Both sign-off proofs list it in ``points.txt`` as ``only in the final
netlist: u_sync.u_core_status.dst_data[32]`` and count 11,415 clocks and
resets, so they judge neither its clock nor its reset. The reference of
``make eco2_equiv`` keeps the link as a 33-bit word, so the checker holds
the bit on both sides, with registers free. Its clock and scan path are
exercised by the scan shift check, whose chain passes through it. The flag
register keeps its load and is judged as before. This stays in
``signoff/pending`` as ``eco2_unloaded_register``.

The first runs of ``make eco2_equiv``, with the checker's budget of 900 s,
ended with 140, 138 and 136 points undecided (hints of 1.3's synthesis, of
1.1's, none). With 2,400 s and no hints the proof ended in about 150 s in
two trial runs and in ``make eco2_equiv`` at commit d3072d6, whose result
run 26 found up to date (``tools/README.rst``, section 5).

7 Masks
=======

``make compare_masks`` compares 1.3's GDS with 1.1's layer by layer, by an
XOR of each layer and its labels in KLayout (``scripts/compare_masks.py``,
with the layer names of the kit's technology), and fails if any layer below
M1 differs. ``make compare_masks_case`` moves one AND2 of 1.1 by 0.216 um
and must see the script fail: it names 14 base layers, fin, gate and active
among them.

The layers that differ are listed below, from run 26. No layer below M1
differs, and M1, V5 and the layers above it are unchanged.

.. table:: Layers of 1.3 that differ from 1.1 (``eco2/measure/masks.rpt``)

   =======  ======  ========  ========
   Layer    GDS     Polygons  Area um2
   =======  ======  ========  ========
   V1       21/0    2         0.0006
   M2       20/0    11        0.0639
   V2       25/0    9         0.0029
   M3       30/0    19        0.0813
   V3       35/0    4         0.0017
   M4       40/0    9         0.4203
   V4       45/0    2         0.0012
   M5       50/0    3         0.0126
   =======  ======  ========  ========

``runs/reports/eco2_masks.rpt`` holds the whole table of 43 layers.

8 Timing
========

``make eco2_timing_table`` lists the sign-off's worst slack of each mode
and corner for 1.1 (run 23's build) and 1.3 (run 25), and times the worst
setup and hold path through each rerouted net in both layouts with each
release's hand-off constraints and sign-off parasitics.

.. table:: Sign-off slack, release 1.1 against release 1.3 (ps)

   ======  ======  =====  ======  ======  ======
   Mode    Corner  Check  1.1     1.3     Change
   ======  ======  =====  ======  ======  ======
   func    SS      setup  29.5    29.5    0.0
   func    SS      hold   37.7    33.7    -4.0
   func    TT      setup  291.3   291.3   0.0
   func    TT      hold   23.3    17.1    -6.2
   func    FF      setup  349.1   349.1   0.0
   func    FF      hold   8.4     6.1     -2.3
   shift   SS      setup  4012.1  4012.1  0.0
   shift   SS      hold   37.7    33.7    -4.0
   shift   TT      setup  4497.7  4497.7  0.0
   shift   TT      hold   22.9    17.1    -5.8
   shift   FF      setup  4769.0  4769.1  0.0
   shift   FF      hold   8.4     6.1     -2.3
   ======  ======  =====  ======  ======  ======

Setup is unchanged. Hold moved at every corner, by one path. The snapshot
bit's net lost its functional load and the route to it, so the scan path
from ``u_sync.u_core_status.dst_data[32]`` to the SI pin of
``u_sync.committed_core[489]`` got faster and is now the worst hold path of
the block in both modes.

.. table:: Worst paths through the rerouted nets (ps)

   ============  =====  ======  ======  ============================================================
   Net           Check  Corner  1.1     1.3
   ============  =====  ======  ======  ============================================================
   ``_001074_``  hold   FF      18.0    6.1, ``dst_data[32]`` to ``committed_core[489]/SI``
   ``_001074_``  hold   SS      58.6    33.7, the same path
   ``_001074_``  setup  SS      8902.8  9832.4, to the same SI pin; before, to ``apb_prdata[13]``
   ``_011231_``  hold   FF      24.5    25.3, ``core_ready_flag`` to ``u_core_flag_sync.meta[1]/SI``
   ``_011231_``  setup  SS      8927.9  8926.2, ``core_ready_flag`` to ``apb_prdata[13]``
   ============  =====  ======  ======  ============================================================

The flag's paths lost 1.7 ps of setup against 1.1 at SS for the added load
and gained 0.8 ps of hold at FF. ``runs/reports/eco2_timing_table.rpt`` holds
both tables for every mode and corner.

9 Hand-off
==========

``make eco2_handoff`` writes the views of the 1.3 layout into
``build/krosnova_cnm/eco2/handoff``, as for release 1.1, each timing model
in a session with its corner alone loaded. The checks of run 26 are listed
below; ``runs/reports/eco2_handoff_checks.rpt`` holds their reports.

.. table:: Hand-off checks of release 1.3 (run 26)

   ===============================  ===================================  ===========================
   Check                            Result                               Target
   ===============================  ===================================  ===========================
   Constraints against sign-off     0.00 ps in every port group, both    ``check_handoff_sdc``
                                    modes, three corners
   Models against flat timing       48 and 60 rows within 2 ps; the      ``check_handoff_models``
                                    APB address inputs flagged as
                                    pessimistic, as in 1.1
   Models against 1.1's models      48 and 60 rows, largest difference   ``eco2_models_against_eco1``
                                    0.02 ps
   Abstract against the floorplan   19 passed                            ``check_abstract``
   Abstract and pin order           8 passed, 0 lines differ             ``check_frozen_abstract``
   against 1.1's
   ===============================  ===================================  ===========================

Each check's case failed as it must: the constraints with an east output
budget 2 ps longer, a model written with a clock driver (also against 1.1's
models, ``eco2_models_against_eco1_case``), an abstract with a pin on M3,
and a pin moved along its edge.

10 Trace against the grade
==========================

``make trace_compare_eco2`` runs 1.3's RTL and the grade's RTL under 1.3's
bench, its twelve runs and ``ready_lag``, at 941 ps and at 800 ps, and
compares every output port at every rising edge of its own clock. All
13 runs were equal at both periods. ``ready_lag`` covered 18,783 ``clk``
edges at 941 ps and 20,718 at 800 ps.

11 Sign-off
===========

Run 27, ``make signoff THREADS=4`` on a clean checkout of commit 637b89e
with an empty build, took 2 h 11 min and ended with the four verdicts
below, each with its ``record`` check passing against ``signoff.csv``.

::

   SIGNOFF PASS krosnova_cnm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS krosnova_cnm-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS krosnova_cnm_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS krosnova_cnm-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The DEF files of the four layouts equal those of runs 23 and 25 byte for
byte, and 1.3's sign-off figures equal run 25's. Every own check of the
four passed in run 27 but ``check_eco1_handoff_cases`` and
``check_eco2_handoff_cases``, whose model cases stopped with ``run
check_handoff_models first``: run 27 was the first to run the releases'
sign-offs side by side in one ``make -j3``, whose jobs the sub-makes of
the own checks inherited, so each case started before the check whose flat
timing it reads. Run 31 ran the two targets and
``eco2_models_against_eco1_case`` again in run 27's build, one at a time:
every case failed as it must and the targets passed. Commit ebdd814 runs
each release's own checks one at a time. Run 30, ``signoff run
signoff/krosnova_cnm_eco2.toml --release`` on run 27's build, ended with ``SIGNOFF PASS krosnova_cnm-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults`` in 1 h 0 min.

12 Not checked
==============

The items below were not checked, or were checked only in part.

- ``ready_lag`` is not in the sign-off's bench and gate-level checks, which
  take twelve runs at most. Its own netlist runs start once each from the
  simulator's unknown state, not from the sign-off's three random starts
  and all ones (``signoff/pending``, ``eco2_ready_lag_runs``).
- The clock and reset of ``u_sync.u_core_status.dst_data[32]`` are judged
  by neither sign-off proof (``signoff/pending``,
  ``eco2_unloaded_register``).
- The offsets of ``ready_lag`` at which a snapshot was in flight, and the
  lags there, come from a probe that is not kept in the repository. The
  bench's own verdicts and mismatch lines are the checked results.
- ``ready_lag`` on 1.1 fails in the sign-off's simulator too, but only by a
  run with a configuration kept outside the repository (run 29: the
  sign-off's bench check with 1.1's RTL and 1.3's bench, ``FAIL bench``
  on the same first line as above). ``make ready_lag_case`` uses the
  project's simulator.
- ``--release`` of ``krosnova_cnm-eco2`` counts no extra bench, so in run
  30 coverage and mutants rest on the design file's twelve runs alone.
- The 1.3 views have not been read in a chip.

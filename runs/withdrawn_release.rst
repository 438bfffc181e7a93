.. ==========================================================================
.. withdrawn_release.rst
.. Runs 57 to 69: releases 1.7 and 1.8, the withdrawn release
.. ==========================================================================

==========================================================
Runs 57 to 69: releases 1.7 and 1.8, the withdrawn release
==========================================================

Releases 1.5 and 1.6 share ``cnm_config_sync``, in which a ``RELEASE``
can be lost without ``apb_pslverr`` (design review 6, C7). A ``RELEASE``
whose access completes at the edge at which an APB reset takes hold
commits its set and loads ``release_held`` with 1, but the transmitter is
already in reset and raises no request. When the APB logic leaves reset,
the reload's send loads ``release_held`` with 0, so the committed set is
sent again without the release. The set takes force, ``H`` stays 1, no
XON is sent and ``PAUSE_HOLD`` reads 1 until software writes ``RELEASE``
again. The same overwrite drops the release of any transfer that an APB
reset withdraws before the core captures it. Release 1.7 is release 1.5
and release 1.8 is release 1.6, each with the mend and on a new layout in
the slot of release 1.0.

The runs are these. Run 57 is the layout of both releases (``make
r15_final`` and ``make grade_final``) at the code of commit 339fc36, and
run 58 an early sign-off of both layouts (``signoff run CONFIG --only
logic,layout,decks,timing``). Runs 59 and 60 are ``make r15_signoff`` and
``make grade_signoff`` with ``SIGNOFF_ARGS=--record`` at commit 339fc36.
Run 61 is ``make release_case``, run 62 the ``tool:`` row tried again,
run 63 ``make extra_gates`` with ``make r15_frozen_checks
grade_frozen_checks``, runs 64 and 67 CI, runs 65 and 66 the release bars,
run 68 ``make signoff`` on a clean checkout, and run 69 the ``tool:``
row of release 1.3 tried again.

1 Mend
======

``crossing/withdrawn_release.patch`` holds the release from its command
until ``pclk`` sees the core not ready, so every transfer up to the next
core reset carries it:

.. code-block:: text

      always_ff @(posedge pclk) begin
   -    if (committed_core_reset) begin
   +    if (!core_ready_sync) begin
          release_held <= 1'b0;
   -    end else if (core_send) begin
   -      release_held <= commit_core && commit_release;
   +    end else if (commit_core && commit_release) begin
   +      release_held <= 1'b1;
        end
      end

Only a core reset sets the pause hold, so a release that reaches the core
again changes nothing. A core reset still drops a held release, as the
core's receiver drops a transfer that meets it (interface 6.4), because
``core_ready`` falls with the reset and stays low through the 128-cycle
initialization, far longer than the two ``pclk`` periods its synchronizer
needs. The bit changes only at a command, which waits while the sender is
busy, or with the core's receiver in reset, so the crossing's reason
(held still from request to acknowledge) stands. The mend also covers a
plain ``COMMIT_CORE`` that completes after a withdrawn ``RELEASE`` and
before the reload, which a mend that kept the bit only through the reload
would not. Both products take the patch last, after the other crossing
patches, and ``make release_case`` checks that their ``cnm_config_sync``
is the same file.

2 Directed run (run 61)
=======================

The run ``release_apb_reset`` of ``tests/crossing`` was written from the
interface specification. It has 65 trials, each from a core reset, listed
below. A release must give exactly one XON for every queue, in one sweep
no later than the first that starts 13 ``pclk`` periods after the APB
logic leaves reset, and ``PAUSE_HOLD`` must read 0 at that bound and four
sweeps later. A trial without a ``RELEASE`` that reaches the core must
give no event at all and ``PAUSE_HOLD`` 1 at both reads.

.. table:: Trials of release_apb_reset

   ====  ======  ==================================================  ==================  ==================
   Kind  Trials  Case                                                Releases 1.5, 1.6   Releases 1.7, 1.8
                                                                     941, 800 ps         941, 800 ps
   ====  ======  ==================================================  ==================  ==================
   a     36      ``RELEASE`` completing at the take-hold edge        36, 36 fail         pass
                 ``T + 2``, ``presetn`` low 2 to 4 edges, three
                 fall phases, four sweep positions
   b     12      the same command completing at ``T + 1`` and ``T``  pass                pass
   c     12      as a, then ``COMMIT_CORE`` opened in the reset or   12, 12 fail         pass
                 ending its setup phase 4 edges after it
   d     3       ``COMMIT_CORE`` alone in place of the ``RELEASE``   pass                pass
   e     2       ``COMMIT_CORE`` after a release and a core reset    pass                pass
   ====  ======  ==================================================  ==================  ==================

``make release_case`` takes the patch off release 1.5's sources and
requires the run to fail. It printed at 941 ps (``runs/reports/
release_case.rpt``):

.. code-block:: text

   release_apb_reset a: RELEASE done T+2 err 0, 2 edges low, presetn fall T-0.5 ns, T at 159.8 clk
     into sweep 2, bound sweep n at +1.5 clk, XON in sweep none (0 of 512, 0 other), PAUSE_HOLD 1 then 1, MISS

and the same trial at 800 ps, 128.0 clk into sweep 3. Both periods fail
48 of 65 trials, kinds a and c, and the mended RTL of both products passes
65 of 65 at both periods. A ``COMMIT_CORE`` opened while the APB logic is
in reset completes with ``apb_pslverr``, because ``CORE_READY`` reads 0
for up to three ``pclk`` periods after the reset, so kind c takes force
only with its second commit, which waits behind the reload. The case of a
plain commit that overtakes the reload is therefore reached by reasoning
alone.

3 Layouts (run 57)
==================

The flow's own estimates of the new layouts are listed below. Global
routing left overflow on 3 and 6 gcell edges, against 21 and 32 in run
49, and detailed routing cleared it to no violation in both.

.. table:: Layouts at SS (setup) and FF (hold), flow estimates

   ===========  ===============  ===============  ===============  ===============
   Stage        1.7 setup ps     1.7 hold ps      1.8 setup ps     1.8 hold ps
   ===========  ===============  ===============  ===============  ===============
   placement    +7.5             +9.79            +6.3             +9.71
   clock tree   +22.17           +9.67            +18.11           +9.28
   global rte   +26.70           +5.34            +16.74           +6.16
   detail rte   +31.58           +7.06            +18.84           +8.53
   ECO          +31.58           +7.02            +18.81           +9.35
   ===========  ===============  ===============  ===============  ===============

The pictures ``runs/r17_layout.png`` and ``runs/grade18_layout.png`` are
the flow's own pictures of the two final layouts (``pnr/reports/
layout.png``), copied from run 57. Release 1.7's is shown below.

.. figure:: r17_layout.png

   Routed layout of release 1.7, run 57

Placement slack is taken with ideal clocks. The early sign-off of both
layouts (run 58) passed its 21 checks each, with setup at SS +39.0 ps and
+25.4 ps and hold at FF +2.9 ps and +7.3 ps.

4 Sign-off (runs 59 and 60)
===========================

Both releases signed off, and both new rows of ``runs/signoff.csv`` come
from these runs. Every own check of release 1.8 passed. Release 1.7's own
check of the hand-off models failed at one port in shift mode at SS, where
the model gives 2.08 ps more setup slack than flat timing against a limit
of 2.0 ps:

.. code-block:: text

   SS   scan out     setup  scan_out[0]        flat   5521.79  model   5523.87  diff   +2.08  FAIL optimistic

The model is written by the layout tool's timer and checked against the
sign-off's. Read into the layout tool in a session that was not kept in
the repository, the same netlist and parasitics
give 5524.13 ps flat and 5523.87 ps through the model, so the model
follows its own timer within 0.26 ps. The two timers differ by 2.28 ps on
the arc of the port buffer ``scan_out_buffer_0`` (BUFx2, 10.22 fF, 56.35
against 58.63 ps), whose 2.4 um route to the pin is the same as in release
1.5. With that buffer at x3, x4 and x4f the difference stayed 2.2 to 2.35
ps, so a larger buffer does not close it, and no change was made. The
other 15 scan outputs are within 0.48 to 1.96 ps, release 1.8's within
1.56 ps. Every other own check of release 1.7 passed. The buffer's input
slew, not its arc, differs between the timers, and stage
``13_scan_out_enable`` closed the check in runs 72 and 73 (record
``scan_out_enable``).

.. table:: Sign-off of releases 1.7 and 1.8 against releases 1.5 and 1.6

   ============================================  ==============  ==============  ==============  ==============
   Figure                                        1.5 (run 50)    1.7 (run 59)    1.6 (run 52)    1.8 (run 60)
   ============================================  ==============  ==============  ==============  ==============
   Verdict                                       PASS, 28        PASS, 28        PASS, 28        PASS, 28
   Setup at SS                                   +25.9 ps        +39.0 ps        +25.6 ps        +25.4 ps
   Hold at FF, func and shift                    +7.6 ps         +2.9 ps         +8.9 ps         +7.3 ps
   Power at TT on the workload                   67.08 mW        66.78 mW        69.89 mW        69.91 mW
   Static IR drop, VDD and VSS                   1.08%, 1.00%    1.00%, 0.97%    1.36%, 1.38%    1.10%, 1.08%
   Clock skew and insertion at SS (own check)    31.8, 271.7 ps  31.9, 266.4 ps  34.0, 272.4 ps  35.4, 258.7 ps
   Start utilization                             50.41%          50.36%          49.95%          49.91%
   SLVT share                                    2.29%           3.65%           4.79%           5.82%
   Cells after synthesis                         44,493          44,141          41,941          41,834
   Cells after layout                            51,946          51,507          49,265          49,497
   Coverage, lines and branches                  99.7%, 99.6%    99.7%, 99.6%    100%, 100%      100%, 100%
   Mutants caught, all and control               29/30, 18/20    29/30, 18/20    29/30, 19/20    29/30, 19/20
   Hand-off model ports within 2.0 ps of flat    108 of 108      107 of 108      108 of 108      108 of 108
   ============================================  ==============  ==============  ==============  ==============

Release 1.7's worst hold is at the west input ``arr_queue[19]`` in shift
mode at FF, +2.9 ps, where release 1.5 held +7.6 ps; it meets the limit
and was not repaired further. The grade's goals passed 8 of 8, its hold at
FF against the goal of at least +3.5 ps. The survivors are mutants 9, 90
and 104 in release 1.7 and 9 and 90 in release 1.8, those of every
earlier release, and the draw took none in the changed logic. The
crossing bench's five runs pass in both sign-offs, where they count for
coverage and mutants and every run must pass with no mutant on.

5 Netlist runs, CI and release bars (runs 63 to 68)
===================================================

``make extra_gates`` ran every run of the extra benches on both final
netlists, release 1.7's ``ready_lag`` and five crossing runs and release
1.8's five grade runs and five crossing runs, and all 16 passed (run 63),
``release_apb_reset`` among them. ``make r15_frozen_checks
grade_frozen_checks`` found both abstracts and pin orders equal to release
1.0's, 8 of 8 each, and each case with a moved pin failing (run 63).

``.ci/run`` in a fresh clone of commit 1eb3fad printed ``CI PASS`` in
14 min 21 s (run 64). In it ``release_case`` failed as it must, and the
grade traced equal to release 1.7's RTL in 13 of 13 runs of 1.7's bench
and 5 of 5 of the grade's extra bench at 941 and 800 ps. A first attempt
of run 64 with the whole environment cleared lost the kit's path
(``FLOW_HOME``) and failed before any check ran, so CI was run again with
only ``HOME`` emptied, as before. Run 67 is CI on commit 34ad1fa, which
changes comments and messages alone: ``CI PASS`` in 13 min 11 s.

Runs 65 and 66 are ``signoff run CONFIG --release`` on the builds of runs
59 and 60 at commit 1eb3fad, after their records were committed:
``SIGNOFF PASS krosnova_cnm-r15: 29 passed`` and ``SIGNOFF PASS
krosnova_cnm_1250: 29 passed``, each with its record check passing.

Run 68 is ``make signoff THREADS=4`` on a clean checkout of commit
34ad1fa with an empty build folder, which rebuilds release 1.0's reference
views and both releases from committed files (69 min 43 s). Both sign-offs
gave ``SIGNOFF PASS`` with 28 passed and their record checks 19 of 19, the
final DEF of each release and release 1.7's layout picture equal those of
runs 57 to 60 byte for byte, the frozen-abstract checks passed 8 of 8 each
and ``make extra_gates`` 16 of 16. The run ended with exit status 2 for
one reason, release 1.7's hand-off model check at ``scan_out[0]``, with
the same 2.08 ps as run 59. The lock check was not applicable in the
checkout, which has no locked copies beside it, as in CI.

6 Tool rows tried again (runs 62 and 69)
========================================

A scratch copy of release 1.7's design file with ``ready_lag`` as a
thirteenth run was checked by ``signoff run signoff/krosnova_cnm_r15.toml
--only design,bench``. The bench passed all 13 runs, and the design check
failed with ``fail bench/runs: 13 runs (at most 12)``, so the rows
``extra_bench_runs`` and ``eco2_ready_lag_runs`` stay. The scratch copy
was not kept.

Run 69 rebuilt release 1.3's layout from this tree (``make eco2_layout``)
and ran ``signoff run signoff/krosnova_cnm_eco2.toml --only equiv,rtl``.
Both checks passed and still judge the clocks and resets of 11,415 of
11,416 registers, leaving out ``u_sync.u_core_status.dst_data[32]``, so
the row ``eco2_unloaded_register`` stays.

7 Not checked
=============

- A plain ``COMMIT_CORE`` that completes after a withdrawn ``RELEASE``
  and before the reload is reached by no run (section 2).
- The run ``release_apb_reset`` uses one seed and three rate lanes, and
  does not model metastability on the ``presetn`` synchronizer.
- The crossing runs reach the netlists only through ``make extra_gates``,
  from one start each, and not through the sign-off's gate-level check.
- C6 stays open in every release, and no run reaches it.
- The outline aspect stays a listed miss (``outline_aspect``).

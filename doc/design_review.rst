.. ==========================================================================
.. design_review.rst
.. Krosnova-CNM plan review findings and their fixes
.. ==========================================================================

===========================
Krosnova-CNM design review
===========================

The Krosnova-CNM design plan was reviewed before design work from the
requirements and the plan alone. Each finding was shown with a concrete
failing case, and the plan was fixed before the RTL was written. A later
change of the architecture was reviewed the same way, and its findings are
R14 to R17. The sections named below are those of the Krosnova-CNM design
plan (plan) and the Krosnova-CNM interface specification (interface), and
runs 1a and 1b are those of the record of run 1 (trial synthesis and
placement).

1 Findings
==========

The findings are listed below with the run or check that covers each one.
A testbench run is named by its ``+test`` name and a check by its make
target. The sign-off checks named here will first be seen in the first
full sign-off run, which has no record yet.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The first update, ``F' = F - (Kp * e + Ki * I')``, integrated twice on
       top of the queue's own integration. With arrivals following ``F`` the
       loop's determinant was 1 at every gain, so the depth swung ever wider
       and ``F`` stayed clamped at 0 for over 100 sweeps.
     - high
     - Positional PI, ``J' = J + (Ki * e >>> 8)`` with an anti-windup clamp
       and ``F' = Fmax - (Kp * e >>> 8) - J'`` (interface 3.3). The stable
       gain range with one sweep of sender delay is derived in plan 6.2.
     - ``loop`` run (RTL against the reference model, settling to ``Dref``
       while the sender follows its marks), and ``doc/pi_stability.py``
   * - R2
     - Selecting a voltage channel stopped temperature conversions, so
       ``temp_alarm`` held a stale result while the die heated. Comparing
       every code instead would compare voltage codes with a temperature
       threshold.
     - high
     - ``cnm_sensor_if`` owns ``SEL``, converts the temperature channel
       every second conversion, tags each code with its channel and compares
       only temperature codes (interface 5).
     - ``sensor`` run (alarm set by a temperature above the threshold
       while a voltage channel is selected)
   * - R3
     - An 8-bit LFSR never yields 0 and repeats every 255 cycles, so
       ``p`` = 1 never marks, and a flow whose packets are 255 cycles apart
       is marked always or never.
     - medium
     - A byte from a 31-bit LFSR advanced eight steps a cycle, one seed per
       marker, marking when ``r < p`` (interface 3.6).
     - ``loop`` run (mark rate at ``p`` = 1, 16 and 128, within four
       standard deviations of ``p / 256``)
   * - R4
     - With toggle handshakes, an APB reset alone returned the request
       toggle to 0, which the core took as a new commit of the defaults. A
       sensor reset after an even number of commits left the sensor disabled
       while APB read it as enabled.
     - high
     - Four-phase level handshake that captures on a rising request, each
       side's reset clearing its own line, and a reload after the
       receiver's reset (interface 6.1 and 6.4).
     - ``apb_reset`` run (APB reset alone after one commit and during the
       second), ``sens_reset`` run (sensor reset alone after one and after
       two commits)
   * - R5
     - A write that waited for the core's acknowledge stalled the APB bus
       for as long as ``rst_n`` was held, and deadlocked if software
       released that reset over the same bus.
     - high
     - Synchronized ready flags in ``pclk``. An access or command to a
       domain in reset completes at once with ``apb_pslverr``, and a waiting
       command is dropped, since the reload replaces it (interface 4.1 and
       6.2).
     - ``reset_hold`` run (``rst_n``, then ``sens_rst_n``, held low through
       a commit in flight, a waiting commit and APB traffic)
   * - R6
     - After a core reset alone, a queue paused before the reset read
       ``X`` = 0 from its cleared state and never crossed a threshold, so no
       XON was sent and the downstream pause stood forever.
     - high
     - Sweep 0 sends an event for every queue, 512 events at ``L`` a
       cycle, and with the pause hold of R15 every one of them is XOFF
       (interface 3.4).
     - ``core_reset`` run (core reset alone in mid-sweep and mid-traffic,
       XOFF for every queue in sweep 0)
   * - R7
     - A clock gate whose enable was low during reset gave its registers no
       edge, so valids, counters and the random generators kept their
       power-up X and control outputs could be unknown after reset.
     - medium
     - Every clock gate's enable includes its domain's synchronized reset
       (plan 8.1).
     - ``make xcheck`` (no control output unknown after reset, on the RTL
       and the netlist), ``make xcheck_case`` (fails on a clock gate without
       its reset), and sign-off's gatesim check from random starts
   * - R8
     - The first floorplan put both rate lanes, the state banks and the APB
       logic in a center band 31.7 um wide, at 126% to 180% of its free
       area, while the west half was 17% full.
     - high
     - Macros on the north and south edges, all logic in the middle band,
       rate lanes around the sensor, APB logic in a gap of the north row,
       every region sized at no more than 60%, and the core derived with the
       sensor, 187.92 x 125.28 um at three rate lanes (plan 9 and 11.1).
     - Region report of the placement stage in run 1b (fullest region
       53.7%, plan 9.2), and ``make check_floorplan``
   * - R9
     - An ICGx1 driving a register-file clock pin (25 fF) gave 263 ps of
       slew at TT against the 60 ps clock-pin limit, and 427 ps at SS
       against the macro's 227 ps limit.
     - medium
     - Macro clock pins are not gated and hang on the register tree (plan
       10.1).
     - Sign-off's clocks and electrical checks in the first full sign-off
       run, and ``make check_clock`` (register files within the skew bound
       of the register tree)
   * - R10
     - The state-bank map and the floorplan held only at two rate lanes. At
       one or three lanes every rate lane used all four banks on both
       edges, about 95 um apart, and the state read no longer fit one cycle.
     - medium
     - ``RATE_LANES`` was set to 3 at trial synthesis, before the
       floorplan, and the bank map and floorplan are stated for three lanes
       (plan 3.2, 4 and 9). The state rows face each other across the 58 um
       middle band, and the read across it fits one cycle, so no read stage
       was added.
     - Run 1 record (lane count and placed setup slack, +9.2 ps in run 1b),
       ``make check_floorplan`` (macro order and orientation against the
       bank map), and the region report of the placement stage
   * - R11
     - Each register-file Liberty charges 1.345 pJ a clock edge, about
       5.7 mW for an active counter bank, and sign-off adds the macro
       figures on top, so IR would rest on about 115 mW of macros instead of
       the required 43 mW.
     - medium
     - Run-time Liberty copies without internal and leakage power, no power
       in the sensor's Liberty, and the required 2.5, 1.5 and 0.4 mW in the
       sign-off limits (plan 10.3).
     - Sign-off's power check in the first full sign-off run (macro power
       43.4 mW in all)
   * - R12
     - ``temp_alarm`` with a fixed 10 ns output delay had no time left in
       shift, where ``sens_clk`` runs at 10 ns, and the sensor would have
       been clocked at twice its rate.
     - medium
     - The alarm's output delay is half its clock's period in each mode, and
       the sensor's ``CLK`` is gated off while ``test_mode`` is 1 (plan
       8.3).
     - Sign-off's slack and sdc checks in ``shift``, in the first full
       sign-off run
   * - R13
     - The one-edge read-modify-write (macro clock to output with derate,
       forwarding, add, insert, wire and setup) closed only with LVT or SLVT
       cells at SS, and a real slow-corner macro would take most of that
       margin.
     - medium
     - Two-stage read-modify-write with forwarding from the record one cycle
       ahead, and the wrapper's write-first rule for the same edge (plan 4,
       5.1 and 11.2).
     - Placed setup slack at SS in run 1b (+9.2 ps, worst path in the
       divider), and ``counting`` run (same-word records one and two cycles
       apart)
   * - R14
     - Saturating 16-bit arrival counters lost bytes in an incast. A lane
       at line rate fills a counter in 87 cycles, and at the planned two
       rate lanes a sweep lasted 256, so two thirds of its bytes for that
       queue never reached the depth and XOFF came late.
     - high
     - Counters wrap, and a carry log of eight entries per lane and per bank
       adds 65,536 bytes for each logged wrap (interface 3.2, plan 11.4).
     - ``wrap`` run (carry log, full log, incast of four arrival lanes at
       16,383 bytes into one queue)
   * - R15
     - A core reset cleared the depths, and the refresh sweep then sent XON
       for queues that were still full in the traffic manager.
     - high
     - The pause hold reports XOFF for every queue from the reset, and XON is
       sent only after software's ``RELEASE`` command (interface 3.5).
     - ``core_reset`` run (pause hold, no XON while the hold stands and
       XON after ``RELEASE``)
   * - R16
     - A core reset reloaded working registers that software had partly
       written and not committed, so the core ran a mixture of old and new
       settings.
     - medium
     - The reload after a core reset transfers the committed set, not the
       working registers (interface 6.1 and 6.4).
     - ``core_reset`` run (class registers written and not committed before
       the core reset)
   * - R17
     - An APB reset during a transfer could make the receiver capture the
       defaults or a mixture of old and new settings.
     - medium
     - The committed set is not cleared by an APB reset alone, and a transfer
       in flight completes (interface 6.4).
     - ``apb_reset`` run (APB reset in the middle of a transfer)

2 Changes found by runs
=======================

Two changes of the plan and one fault came from runs rather than from the
review. Each was checked against the requirements in the same way. They
are listed below.

.. list-table:: Changes found by runs
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The plan's grid joined its M5 straps to the M8 mesh by stacked vias.
       Each stack left M6 and M7 pads the size of the crossing, 1.6 um tall,
       and the rule deck reported 267 M6 width and 26 V7 enclosure markers.
     - medium
     - M7 straps under the M9 straps of the same net, and each layer above
       M5 joined only to the next one up (plan 10.2). Signals keep M1 to M7.
     - Sign-off drc on the routed layout, and the IR check
   * - C2
     - A register file placed flush on the plan's grid had its pins off the
       M4 tracks or an M5 track across its pin column, and the router left
       2,194 violations at its pins.
     - medium
     - Each macro is moved by less than one track pitch from the track
       query, so its pins are on track (plan 9.3). The north 64x64 copy sits
       0.032 um below the edge.
     - ``check_floorplan`` (pin tracks) and the router's violation count
   * - C3
     - A core reset alone shows at the APB side up to three ``pclk`` periods
       late. A ``RELEASE`` written in that window is accepted, reaches the
       core during its initialization and clears the pause hold in sweep 0,
       so queues paused before the reset can send XON without software
       knowing that they have drained. Found by a probe written for a
       surviving mutant.
     - medium
     - Fixed after RTL freeze, with this probe as the reason. The core's
       receiver is held in reset until the core leaves initialization, so a
       transfer sent in that window is dropped and the reload from ``S0``
       brings the committed set without ``RELEASE``. The hold stays, and
       ``PAUSE_HOLD`` reads 1 until a ``RELEASE`` written with
       ``CORE_READY`` at 1 (interface 6.4 and 6.5).
     - ``core_reset`` run (a ``RELEASE`` at each ``pclk`` period around a
       short and a long core reset, and in the first cycle with
       ``CORE_READY`` at 1)

None of the fixes relaxes a requirement.

3 Review of release 1.1
=======================

The change of release 1.1 (interface 5 and 7) was reviewed the same way,
from the requirements, the plan, the specification of 1.1, the RTL and
constraint patches and the description of the layout change, before the
ECO layout was built. Its findings are listed below.

.. list-table:: Release 1.1 review findings
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The 1.0 ``sensor`` run sets ``T`` = 0x800, then stores 0x7FE and
       expects the alarm to clear. In 1.1 the code is in the hold band and
       the alarm stays set, so the 1.0 testbench fails on the patched RTL,
       and no run covers the new rows of the alarm table.
     - high
     - The testbench and the reference model of 1.1 are patches. The
       ``sensor`` run expects the hold, and a new ``alarm`` run covers every
       row of the table and the cases of interface 5.
     - ``sensor`` and ``alarm`` runs of the 1.1 testbench
   * - E2
     - The path from ``scan_en`` through the new gate to ``scan_out`` is
       timed in no mode, since ``scan_en`` is held at 0 in ``func`` and at
       1 in ``shift``. It sets how long after ``scan_en`` rises the first
       unload bit is valid.
     - medium
     - None in the design: ``scan_en`` is a static pin (interface 2), as it
       was for every scan flip-flop's ``SE`` pin in 1.0. The integration
       notes give the delay from ``scan_en`` to ``scan_out``, measured on
       the ECO layout.
     - Integration notes, section 4
   * - E3
     - The functional timing model has no arcs to ``scan_out``, which is
       constant in ``func`` once it is gated, while the 1.0 model had them.
     - medium
     - Shift-mode timing models for each corner carry the scan ports' arcs
       (interface 7, integration notes section 4).
     - ``make check_eco1_handoff`` (shift models against flat timing)
   * - E4
     - A gate placed after a chain's last register rather than at the
       output buffer's input would gate functional data where that
       register also feeds logic (chain 9), and 42 nets of the ``scan_en``
       tree carry its complement.
     - low
     - The gate breaks only the output buffer's input, and its enable is
       taken from a tree net of true polarity, which the ECO script checks.
     - ``equiv`` of the 1.1 sign-off and ``make eco1_equiv`` (``scan_out``
       compared with ``scan_en`` at 0), ``make scan_check`` on the ECO
       netlist
   * - E5
     - The chain trace of ``check_floorplan`` follows only buffers and
       inverters, so on the ECO layout it would report every chain as cut.
     - low
     - The trace follows a two-input AND whose other input is ``scan_en``
       and fails a gate enabled by anything else. This was done after
       release 1.1, together with the 1,250 MHz grade.
     - ``make eco1_check_floorplan`` and its case
       ``check_floorplan_gate_case``, ``make scan_check`` on the ECO
       netlist
   * - E6
     - The specification said that a threshold below 64 has no code under
       its clear level, but at ``T`` = 64 the clear level is 0 as well.
     - low
     - Interface 5 says "``T`` of 64 or less".
     - ``alarm`` run (``T`` = 64 and 0)
   * - E7
     - The specification said that ``temp_alarm`` changes only when a
       channel 0 code is stored, and later that a sensor reset clears it.
     - low
     - Interface 5 names the reset in that sentence.
     - ``alarm`` run (sensor reset with the alarm set)
   * - E8
     - A channel 0 code stored at the edge at which the sensor domain
       captures a new set is compared with the old threshold, which
       interface 6.3 left open (1.0 had the same gap).
     - low
     - Interface 5 and 6.5 state it.
     - By review of the RTL only, no run


4 Review of the 1,250 MHz grade
===============================

The plan of the grade (plan 12) was reviewed twice from the requirements and
the plan. The first review (G1 to G5) covered the plan as a whole. The
second (P1 to P7) covered the pipeline change from the requirements, the
plan and the interface specification alone, before the grade's RTL was
written, by working through the forwarding and swap edges at the new depth,
the delay line, the commit and pause-hold timing of interface 6, hold at FF
with the new registers and the budgets. Plan 12 was fixed as given below
before the RTL.

.. list-table:: Grade review findings
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - With a ``tb/pending`` and a ``signoff/pending`` both present, the
       sign-off stops every run, ``--only`` and ``--early`` included, so CI
       and ``make signoff`` fail on all three configurations.
     - high
     - One list of open items, ``signoff/pending``.
     - CI's lock and bench checks on every landing
   * - G2
     - The run lists live in the design descriptions. A grade description
       without ``+test=core_reset`` would pass with eleven runs.
     - medium
     - The grade's description is made by ``scripts/grade_design.py`` from
       1.1's, changing only the ``clk`` period and the changed modules'
       files, and the script stops if the bench entry differs.
     - The grade's bench (twelve runs) in CI
   * - G3
     - On the fixed outline the retimed lanes take start utilization to
       about 52%, outside ``check_utilization``'s 49 to 51%, and the center
       band toward 60%.
     - medium
     - Utilization and region fill derived from the grade's first
       synthesis and reported beside 1.0's with the fixed outline as the
       reason. ``check_utilization`` has a bound for each configuration, and
       the floorplan derives the band regions from the cells.
     - The grade's first placement and ``make grade_check_utilization`` in
       CI
   * - G4
     - The bounds of ``rst_n`` and of the crossings between ``clk`` and
       ``pclk`` were typed as 941 ps. At 800 ps they exceed the period.
     - low
     - They are written as the ``clk`` period variable, and
       ``make report_exceptions`` fails on a bound longer than the faster
       clock's period.
     - ``make report_exceptions`` and its case ``long_crossing_bound``
   * - G5
     - ``WRITE_STAGE`` was set in both the lane and the engine. Splitting the
       products would move the lane's write while the engine's address
       stayed, so queue 0's state would land in queue 3's word, and a
       hand-set divider input would lengthen the delay line and move every
       event by one cycle.
     - low
     - One package constant, ``RATE_WRITE_STAGE``, from which the lane and
       the engine derive their stages.
     - The locked bench at 800 ps (``counting``, ``loop``, ``workload``)
   * - P1
     - Stage 4 (class configuration, ``e``, ``X'`` and the event flag) and
       ``A - F'`` were left as in 1.0, while they miss by 87.7 and 54.8 ps
       at 800 ps (40 and 18 endpoints).
     - high
     - Stage 4 registers the selected configuration at the same edge, and
       ``e``, ``X'`` and the event flag are computed one stage later, so the
       activation edge of a class set is unchanged. ``A - F'`` is judged at
       the first placement.
     - Setup by class at the grade's first placement (run 12: stage 5 at
       +31.8 ps, the event flag at +39.1 ps, ``A - F'`` at +65.0 ps), and
       the locked bench's ``core_reset`` and ``loop`` runs (commits and
       ``RELEASE``)
   * - P2
     - Five classes outside the rate lane (drain, counter bank write data,
       bank write data and address, carry logs, sweep counter) miss at
       800 ps without a design. A register ahead of a counter bank's write
       would move the swap edge: a record sampled at ``Sn - 2`` would be
       written after the drain's read and on its clear.
     - medium
     - Plan 12.1 gives them to synthesis and sizing at 800 ps first, within
       the 35% SLVT share, and keeps their edges. A change of their own
       follows only from the first placement.
     - Setup by class at placement: run 11 (release 1.1's RTL synthesized
       at 800 ps) placed every one of these classes with positive slack,
       and ``make check_vt_share``
   * - P3
     - Completing ``P`` and then forming ``Fmax - P`` in one stage chains two
       carry-propagate adds, as did the stages of 1.0 that were about
       870 ps long.
     - medium
     - No stage chains two such adds. The limit values of ``F'`` are formed
       in carry-save form at stage 8, and ``J'`` is compared beside its
       subtraction at stage 9.
     - The grade's synthesis estimate and setup by class at placement, and
       the locked bench's ``arith`` and ``loop`` runs
   * - P4
     - The product split carries every value of the step, about 200
       flip-flops a lane rather than 100, and the center band would reach
       about 61 to 63% at placement.
     - medium
     - Plan 12.3 counts about 400 flip-flops a lane. The band regions are
       derived from the cells, and a region above 55% at the first
       placement moves its boundary.
     - Region fill of the grade's first placement (run 12, plan 12.3): the
       retiming added 1,819 flip-flops, and the fullest region was 54.6%
   * - P5
     - The grade starts at about 52% against the specification's 50%, and a
       bound taken from its own synthesis can't fail.
     - medium
     - The difference stands as an open item with its figure and cause.
       ``check_utilization`` holds the grade to its derived figure within
       one point, and fails on a denser floorplan.
     - ``make grade_check_utilization`` and its case, and the open item in
       ``signoff/pending``
   * - P6
     - The plan called ``RATE_WRITE_STAGE`` the stage that registers the
       word while its table wrote one stage later, and the delay line came
       out right only with an unstated offset. A write address one stage
       late would put queue ``q``'s state into queue ``q - 4``'s word.
     - low
     - Plan 12.2 states the divider input as ``RATE_WRITE_STAGE + 1``, and
       the engine takes the address, enable, bank and data from one stage.
     - The locked bench at 800 ps (``counting``, ``loop``, ``workload``)
   * - P7
     - The plan said that reads and writes are safe while the write stays
       within a sweep, but the last steps of a sweep write in the next one.
     - low
     - Plan 12.2 states the real condition, read to write below 171 edges.
     - None beyond the bench's runs across sweep boundaries

Two faults were found by the locked testbench at 800 ps, after the review.
F2 was a fault of the bench's stimulus, not of the design.

.. list-table:: Faults found by the grade's runs
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - ``CORE_READY`` waited for a status snapshot taken with the core
       ready. After power-up the APB reset ends about 65 ns before ``S0``
       at 800 ps, its repeated snapshot is still in flight at ``S0``, and
       ``CORE_READY`` rose a whole handshake later than the three ``pclk``
       periods of interface 4.2. Ten of the twelve runs failed on release
       1.1's RTL. Releases 1.0 and 1.1 have the same logic, and their runs
       at 941 ps don't reach the case.
     - high
     - In the grade ``CORE_READY`` is the synchronized flag alone. A
       ``SWEEP_COUNT`` read after it is held to the eight ``pclk`` periods
       of interface 4.2, as before. Releases 1.0 and 1.1 stay as they are,
       with the fault listed as open. Release 1.3 fixes it in the 1,062.5
       MHz block by a metal-only ECO on 1.1's layout: the OR2 input that
       took the snapshot bit takes the flag's net (``eco/eco2``,
       ``flow/eco2.tcl``, record ``eco2``).
     - The locked bench at 800 ps (eleven runs). The run ``ready_lag`` of
       release 1.3's bench, which fails on 1.1's RTL at 941 ps (40
       mismatches, ``make ready_lag_case``) and passes on 1.3's RTL,
       synthesized and final netlists (runs 25 to 27)
   * - F2
     - The ``reset_hold`` run of the locked bench completes a commit 5.2
       ``clk`` periods before sweep 5 at 800 ps, inside the window in which
       interface 6.3 leaves the sweep undefined. The model flags its own
       stimulus and expects the set from sweep 6.
     - medium
     - None in the design, which may take the set at either sweep. The
       fault lay in the stimulus: in the sensor-reset half, the bench sent
       ``COMMIT_CORE`` and ``RELEASE`` to a core out of reset without the
       commit window of the other runs, so their landing followed the
       ``clk`` period (4.183 ns before sweep 5 at 800 ps, runs 17 and 18).
       Commit ea57e81 sends them through the window and asserts that the
       half's traffic completes while ``sens_rst_n`` is low; the core-reset
       half stays unwindowed (record ``reset_hold``).
     - ``reset_hold`` at 941 ps on releases 1.0 and 1.1 and at 800 ps on
       the grade, each with no ``STIMULUS`` line (runs 20 and 21, and the
       sign-off run 23); ``make reset_hold_case`` for the assertion

5 Review of the grade's area recovery
=====================================

Plan 12.5 (the inventory of release 1.2 and changes A to E of release 1.4)
was reviewed from the requirements and the plan alone, before the layout of
release 1.4, hunting faults at limits, errors and mode changes. The
findings and what covers each are listed below. Runs 35 to 38 are those of
release 1.4 (record ``grade_area``).

.. list-table:: Area recovery review findings
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Changes A to C bring back release 1.1's lane, whose products and
       ``F'`` missed by 2.1 ps and 1.0 ps at placement at 800 ps (run 11),
       and the utilization window depends on B, the change with the
       weakest timing evidence. No pass criterion or fallback was stated.
     - high
     - Plan 12.5 states the criterion: placed slack at SS with ideal
       clocks no worse than -40 ps (5% of the period), then setup at SS and
       hold at FF met in sign-off, or B is withdrawn first and C second.
     - Placement -26.8 ps on the products (run 35), tree +13.2 ps, global
       route +16.3 ps, sign-off +24.3 ps at SS (run 38)
   * - R2
     - The enable timing of the new clock gates and hold on their branches
       show only with propagated clocks, and the tree is no longer
       release 1.0's.
     - medium
     - None needed. The sign-off times every gate's enable against its
       clock, in both modes and at every corner.
     - Sign-off slack and clocks (setup +24.3 ps, hold +11.1 ps at FF in
       both modes), ``make check_clock`` (skew 29.0 ps and insertion 273.2
       ps at SS, run 38)
   * - R3
     - A gated hit flag would keep its 1 after a collision and return the
       stale word on later reads.
     - medium
     - None needed. Only the 64-bit word is behind the gate. The hit flag
       stays on the free clock with its read enable
       (``grade1250/write_first_gate.patch``).
     - Traces equal to release 1.3 in all 18 runs at 800 and 941 ps,
       whose counting and workload runs collide in the counter banks (run
       37). No assertion on the flag was added.
   * - R4
     - Change A names the class set but not the refresh flag or the pause
       hold, and queues 504 to 511 mix two sets if a later stage reads Kp,
       Ki or Fmax from the active set.
     - question
     - After A the lane reads the active set, refresh and hold at stage 4
       only, in release 1.1's lines, and carries Kp, Ki and Fmax from stage
       4 (``diff rtl/cnm_rate_lane.sv grade1250/rtl/cnm_rate_lane.sv``
       shows only the divider's step, the stage constants and the
       loop form of the flag and delay registers).
     - Traces equal to release 1.3, whose lane is 1.1's, under
       ``commit_edge``, ``sweep_edge``, ``loop`` and ``apb_map`` (run 37)
   * - R5
     - Bench traffic seldom reaches the clamps and limits that C moves
       into stage 7, or XOFF and XON at their levels.
     - medium
     - None in the design. Stages 0 to 8 are release 1.1's RTL, which
       passed the sign-off runs of releases 1.0 to 1.3.
     - The extra bench's ``rate_limits`` run and the eighteen traced runs
       (run 37). No proof against 1.1's lane stage by stage was run.
   * - R6
     - The trace's reference and the meaning of the two periods are not
       defined.
     - question
     - The reference is release 1.3's RTL (1.1's with ``CORE_READY`` from
       its flag, ``eco/eco2``). The two periods change the phase of
       ``clk`` against ``pclk`` and ``sens_clk`` in RTL simulation, so the
       crossings and the APB traffic land at other edges. The 941 ps block
       stays on release 1.3's RTL.
     - ``make trace_compare_grade`` at 800 and 941 ps (run 37)
   * - R7
     - High synthesis effort may merge, invert or retime registers, flatten
       wrappers or infer gates, which the proofs and the crossing check
       would not follow.
     - medium
     - None needed. Synthesis keeps registers by name and polarity as
       before, and infers no gate without the setting that names one.
     - 11,906 registers and 65 + 15 gates in the netlist (run 38),
       ``make grade_equiv`` and the sign-off's equiv, rtl and crossings
       (run 38), CI time (run 39)
   * - R8
     - No SLVT share is given for rows A to E.
     - low
     - The share is reported at synthesis and checked on the final layout.
     - SLVT 6.2% of cells at synthesis, 4.54% on the final layout
       against 35% (``make check_vt_share``, run 38)
   * - R9
     - ``make check_utilization`` still held 53.7%, and no region fill was
       given for release 1.4.
     - low
     - The check holds the grade to 50% within one point (commit 85b80bc),
       and plan 12.5 gives the region fill at placement.
     - ``make check_utilization`` 50.04% (run 35), region fill in plan 12.5
   * - R10
     - No scan or reset run was cited for the gated and removed registers.
       A gate whose enable is unknown after reset would clock unknown
       values in four-state simulation.
     - medium
     - None in the design. ``drain_we`` is reset in the drain, and the
       four-state check runs the gates from reset with unknown start values.
     - ``make check_floorplan`` (11,906 of 11,906 scan registers in
       balanced chains, run 35), ``make scan_check`` and ``make xcheck``
       (run 38)

6 Crossing faults of releases 1.0 to 1.6
========================================

The faults below lie in ``cnm_config_sync`` and ``cnm_status_link``, which
releases 1.0 to 1.6 share, and in the floorplan check. Releases 1.5 and 1.6
mend C1 to C4 with the patches of ``crossing/`` (record ``crossing``), and
releases 1.7 and 1.8 mend C7 as well (``crossing/withdrawn_release.patch``,
record ``withdrawn_release``). C7 was seen in simulation at 941 and 800 ps.
C1 to C3 were seen in simulation at one and three rate lanes and at 941
and 800 ps, C4 and C6 were found by reading the crossings against the rule
that every reset flag must reach the domain that reads it, and C5 by
measuring the die.

.. list-table:: Crossing faults
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A core set staged for sweep ``n`` is skipped when another transfer
       is captured in the sweep-start cycle: the capture clears
       ``staged_due`` and loses that cycle's sweep start, so both sets take
       force in sweep ``n + 1``. A ``RELEASE`` so met comes a sweep late,
       and so does a set resent after an APB reset that ends 11 to 12 ns
       before ``Sn``.
     - medium
     - The receiver holds a transfer off in the sweep-start cycle too
       while a set is staged (``crossing/staged_set.patch``).
     - ``staged_commit`` of ``tests/crossing``: 12 of 21 trials fail on
       release 1.3's RTL at 941 ps and 11 at 800 ps (``make
       crossing_case``, run 43), all pass on releases 1.5 and 1.6 (runs 50
       to 52)
   * - C2
     - An APB reset that two ``pclk`` edges sample gives a
       ``pclk_resetting`` flag of one ``sens_clk`` period, which
       ``sens_clk`` can miss when its period exceeds two ``pclk`` periods.
       A sensor code snapshot in flight is then acknowledged without a
       capture and never sent again, so ``SENSOR_CODE0`` reads 0 until the
       code changes.
     - high
     - The snapshot receivers have no reset, so an APB reset neither drops
       nor repeats a snapshot, and the flag no longer crosses
       (``crossing/reset_news.patch``).
     - ``snapshot_short_reset``: 15 of 18 trials fail on release 1.3's RTL
       at both periods (run 43), all pass on releases 1.5 and 1.6
       (runs 50 to 52)
   * - C3
     - With an APB reset of three to six edges, a sensor code in flight is
       read 18 ``pclk`` periods after the reset ends, against the 12 of
       interface 6.4.
     - medium
     - As C2. The code is read 2 ``pclk`` periods after the reset ends in
       every trial.
     - ``snapshot_refresh``: 60 of 72 trials fail on release 1.3's RTL at
       both periods (run 43), all pass on releases 1.5 and 1.6
       (runs 50 to 52)
   * - C4
     - ``core_resetting`` lasts one ``clk`` period past the core reset, so
       ``pclk`` can miss a core reset of a few ``clk`` periods, and the
       crossing's reason ("a level that changes at most once in several
       cycles of the reading clock") was false.
     - low
     - The core's reset state is held 16 ``clk`` periods past the reset,
       12.8 ns at 800 ps (``crossing/reset_news.patch``), and each
       crossing entry of ``signoff/krosnova_cnm_crossings.toml`` gives a
       reason that holds.
     - The sign-off's crossings check (runs 50 to 52). No bench run
       applies a core reset of a few ``clk`` periods.
   * - C5
     - The floorplan check measured the core's aspect, 1.500, where the
       outline's is the die's, 192.24 x 129.60 um, 1.483.
     - low
     - The check measures the die and reports the miss, which
       ``signoff/pending`` lists as ``outline_aspect``, since the die area
       is frozen for the slot. Integration notes 2 and plan 9.1 give both
       figures.
     - ``make check_floorplan`` and ``check_floorplan_case``, which fails
       without the row (runs 50 to 52)
   * - C6
     - A core reset that falls between a ``SWEEP_COUNT`` snapshot's request
       and its capture drops the request for a few ``clk`` periods, which
       ``pclk`` may not see, and the sender's next snapshot changes the
       held word while the receiver captures the first. ``SWEEP_COUNT``
       can then read a mixed count until the snapshot of ``S0`` lands,
       within eight ``pclk`` periods of ``CORE_READY`` rising. The sensor
       link is safe, because its codes are cleared while the sensor domain
       is in reset.
     - low
     - Open in every release. The sender would have to keep its request
       through its own reset.
     - No run
   * - C7
     - A ``RELEASE`` whose access completes at the edge at which an APB
       reset takes hold commits its set and loads ``release_held``, but
       the transfer is withdrawn, and the reload after the reset loads
       ``release_held`` with 0. The set takes force, ``H`` stays 1 and
       every queue stays paused until software writes ``RELEASE`` again.
     - high
     - ``release_held`` is set by the command and cleared only while
       ``pclk`` sees the core not ready, so every transfer up to the next
       core reset carries it.
     - ``release_apb_reset`` of ``tests/crossing``: 48 of 65 trials fail on
       the sources of releases 1.5 and 1.6 at both periods (``make
       release_case``, run 61), all pass on releases 1.7 and 1.8
       (runs 59 and 60)

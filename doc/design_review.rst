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
plan (plan) and the Krosnova-CNM interface specification (interface).

1 Findings
==========

The findings are listed below with the run that covers each one. A
testbench run is named by its ``+test`` name where one is fixed.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 36 8 31 20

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
     - ``doc/pi_stability.py``, and the testbench run covering closed-loop
       settling to ``Dref``
   * - R2
     - Selecting a voltage channel stopped temperature conversions, so
       ``temp_alarm`` held a stale result while the die heated. Comparing
       every code instead would compare voltage codes with a temperature
       threshold.
     - high
     - ``cnm_sensor_if`` owns ``SEL``, converts the temperature channel
       every second conversion, tags each code with its channel and compares
       only temperature codes (interface 5).
     - Testbench run covering the alarm with a voltage channel selected
   * - R3
     - An 8-bit LFSR never yields 0 and repeats every 255 cycles, so
       ``p`` = 1 never marks, and a flow whose packets are 255 cycles apart
       is marked always or never.
     - medium
     - A byte from a 31-bit LFSR advanced eight steps a cycle, one seed per
       marker, marking when ``r < p`` (interface 3.6).
     - Testbench run covering the mark rate at ``p`` = 1, 16 and 128
   * - R4
     - With toggle handshakes, an APB reset alone returned the request
       toggle to 0, which the core took as a new commit of the defaults. A
       sensor reset after an even number of commits left the sensor disabled
       while APB read it as enabled.
     - high
     - Four-phase level handshake that captures on a rising request, each
       side's reset clearing its own line, and a reload after the
       receiver's reset (interface 6.1 and 6.4).
     - Testbench runs covering an APB reset alone and a sensor reset alone,
       each after one and after two commits
   * - R5
     - A write that waited for the core's acknowledge stalled the APB bus
       for as long as ``rst_n`` was held, and deadlocked if software
       released that reset over the same bus.
     - high
     - Synchronized ready flags in ``pclk``. An access or command to a
       domain in reset completes at once with ``apb_pslverr``, and a waiting
       command is dropped, since the reload replaces it (interface 4.1 and
       6.2).
     - Testbench run covering ``rst_n`` and ``sens_rst_n`` held low during a
       commit and APB traffic
   * - R6
     - After a core reset alone, a queue paused before the reset read
       ``X`` = 0 from its cleared state and never crossed a threshold, so no
       XON was sent and the downstream pause stood forever.
     - high
     - Sweep 0 sends an event for every queue, 512 events at ``L`` a
       cycle, and with the pause hold of R15 every one of them is XOFF
       (interface 3.4).
     - Testbench run covering a core reset alone in mid-traffic
   * - R7
     - A clock gate whose enable was low during reset gave its registers no
       edge, so valids, counters and the random generators kept their
       power-up X and control outputs could be unknown after reset.
     - medium
     - Every clock gate's enable includes its domain's synchronized reset
       (plan 8.1).
     - Four-state simulation with no control output unknown after reset,
       and gate-level runs from random start states
   * - R8
     - The first floorplan put both rate lanes, the state banks and the APB
       logic in a center band 31.7 um wide, at 126% to 180% of its free
       area, while the west half was 17% full.
     - high
     - Macros on the north and south edges, all logic in the middle band,
       rate lanes around the sensor, APB logic in a gap of the north row,
       every region sized at no more than 60%, and the core derived with the
       sensor, about 192 x 128 um (plan 9 and 11.1).
     - Density map and congestion report of the first placement, with the
       utilization of each region in its run record
   * - R9
     - An ICGx1 driving a register-file clock pin (25 fF) gave 263 ps of
       slew at TT against the 60 ps clock-pin limit, and 427 ps at SS
       against the macro's 227 ps limit.
     - medium
     - Macro clock pins are not gated and hang on the register tree (plan
       10.1).
     - Sign-off's clock and electrical checks after the clock tree
   * - R10
     - The state-bank map and the floorplan held only at two rate lanes. At
       one or three lanes every rate lane used all four banks on both
       edges, about 95 um apart, and the state read no longer fit one cycle.
     - medium
     - ``RATE_LANES`` is chosen at trial synthesis before the floorplan,
       and the bank map and floorplan are stated for that count (plan 3.2
       and 4).
     - Trial synthesis run record, and the floorplan check of the macro
       positions against the bank map
   * - R11
     - Each register-file Liberty charges 1.345 pJ a clock edge, about
       5.7 mW for an active counter bank, and sign-off adds the macro
       figures on top, so IR would rest on about 115 mW of macros instead of
       the required 43 mW.
     - medium
     - Run-time Liberty copies without internal and leakage power, no power
       in the sensor's Liberty, and the required 2.5, 1.5 and 0.4 mW in the
       sign-off limits (plan 10.3).
     - Macro power in the power report of the first sign-off run, 43.4 mW
       in all
   * - R12
     - ``temp_alarm`` with a fixed 10 ns output delay had no time left in
       shift, where ``sens_clk`` runs at 10 ns, and the sensor would have
       been clocked at twice its rate.
     - medium
     - The alarm's output delay is half its clock's period in each mode, and
       the sensor's ``CLK`` is gated off while ``test_mode`` is 1 (plan
       8.3).
     - Sign-off's slack and constraint checks in ``shift``
   * - R13
     - The one-edge read-modify-write (macro clock to output with derate,
       forwarding, add, insert, wire and setup) closed only with LVT or SLVT
       cells at SS, and a real slow-corner macro would take most of that
       margin.
     - medium
     - Two-stage read-modify-write with forwarding from the record one cycle
       ahead, and the wrapper's write-first rule for the same edge (plan 4,
       5.1 and 11.2).
     - Placed timing report of the lane paths at SS, and the testbench run
       covering same-word records one and two cycles apart
   * - R14
     - Saturating 16-bit arrival counters lost bytes in an incast. A lane
       at line rate fills a counter in 87 of the 256 cycles of a sweep, so
       two thirds of its bytes for that queue never reached the depth and
       XOFF came late.
     - high
     - Counters wrap, and a carry log of eight entries per lane and per bank
       adds 65,536 bytes for each logged wrap (interface 3.2, plan 11.4).
     - Testbench run covering an incast of four arrival lanes at 16,383
       bytes into one queue, and the full carry log
   * - R15
     - A core reset cleared the depths, and the refresh sweep then sent XON
       for queues that were still full in the traffic manager.
     - high
     - The pause hold reports XOFF for every queue from the reset, and XON is
       sent only after software's ``RELEASE`` command (interface 3.5).
     - Testbench run covering a core reset alone, with no XON while the hold
       stands and XON after ``RELEASE``
   * - R16
     - A core reset reloaded working registers that software had partly
       written and not committed, so the core ran a mixture of old and new
       settings.
     - medium
     - The reload after a core reset transfers the committed set, not the
       working registers (interface 6.1 and 6.4).
     - Testbench run covering a core reset after a partial write without a
       commit
   * - R17
     - An APB reset during a transfer could make the receiver capture the
       defaults or a mixture of old and new settings.
     - medium
     - The committed set is not cleared by an APB reset alone, and a transfer
       in flight completes (interface 6.4).
     - Testbench run covering an APB reset in the middle of a transfer

None of the fixes relaxes a requirement.

.. ==========================================================================
.. interface.rst
.. Krosnova-CNM ports, registers and timing
.. ==========================================================================

=====================================
Krosnova-CNM interface specification
=====================================

Krosnova-CNM (``krosnova_cnm``) measures congestion for one egress pipeline of
the switch. It counts the bytes that arrive at and leave each of 512 queues,
runs a proportional-integral fair-rate update for every queue once a sweep,
marks departing packets with Congestion Experienced (CE) at a probability
derived from the fair rate, and issues PFC XOFF and XON events per port and
class. This document states what is seen at the ports and registers of
the current releases, 1.7 (the 1,062.5 MHz block) and 1.8 (the 1,250 MHz
grade), to the cycle where a testbench needs it. Sections 7 to 11 list how
each release differs from the one before. The implementation is described
in the Krosnova-CNM design plan.

1 Conventions
=============

A queue number is ``q = port * 8 + class``, with ``port = q[8:3]`` and
``class = q[2:0]``. Byte counts, depths and rates are in bytes. A rate is in
bytes per sweep. ``L`` is the parameter ``RATE_LANES`` (1 to 3, 3 in every
release), and a sweep lasts ``N = ceil(512 / L)`` cycles (171 at ``L`` = 3).

Edges are rising edges of ``clk`` unless another clock is named. An input is
*sampled at edge t* when the input register captures it at edge ``t``, so the
testbench drives it after edge ``t - 1``. An output *registered at edge t* is
stable from just after edge ``t`` until just after edge ``t + 1``, and the
testbench samples it at edge ``t + 1``.

Every register of the block resets synchronously. Each reset pin passes a
two-stage synchronizer of its own clock first. A reset therefore takes hold
two edges of its clock after the first edge that samples its pin low, even
if no later edge samples it low, and the domain leaves reset two edges after
the first edge that samples the pin high. In test mode
(``test_mode`` = 1) the synchronizers are bypassed, so each reset takes hold
at the edge that samples its pin low, and the core leaves reset at
``E0 = R``.

2 Ports
=======

The ports are listed below by edge of the block. Record and event buses are
flat vectors in which lane ``i`` occupies bits ``[W*i +: W]``.

.. table:: Ports

   ===================  =====  ======  ============  ========================================
   Port                 Dir    Width   Clock         Meaning
   ===================  =====  ======  ============  ========================================
   ``clk``              in     1                     core clock, 1.0625 GHz (section 8)
   ``rst_n``            in     1       async         core reset, active low
   ``arr_valid``        in     4       ``clk``       arrival record valid, lanes 0 to 3
   ``arr_queue``        in     36      ``clk``       arrival queue, 9 bits a lane
   ``arr_bytes``        in     56      ``clk``       arrival byte count, 14 bits a lane
   ``dep_valid``        in     2       ``clk``       departure record valid, lanes 0 and 1
   ``dep_queue``        in     18      ``clk``       departure queue, 9 bits a lane
   ``dep_bytes``        in     28      ``clk``       departure byte count, 14 bits a lane
   ``mark_valid``       out    2       ``clk``       mark valid, one per departure lane
   ``mark_ce``          out    2       ``clk``       CE mark, one per departure lane
   ``pfc_valid``        out    L       ``clk``       PFC event valid, one slot per rate lane
   ``pfc_port``         out    6L      ``clk``       event port
   ``pfc_class``        out    3L      ``clk``       event traffic class
   ``pfc_xoff``         out    L       ``clk``       1 for XOFF, 0 for XON
   ``pclk``             in     1                     APB clock, 100 MHz
   ``presetn``          in     1       async         APB reset, active low
   ``apb_psel``         in     1       ``pclk``      APB3 select
   ``apb_penable``      in     1       ``pclk``      APB3 enable
   ``apb_pwrite``       in     1       ``pclk``      APB3 write
   ``apb_paddr``        in     12      ``pclk``      APB3 byte address, bits [1:0] ignored
   ``apb_pwdata``       in     32      ``pclk``      APB3 write data
   ``apb_prdata``       out    32      ``pclk``      APB3 read data
   ``apb_pready``       out    1       ``pclk``      APB3 ready
   ``apb_pslverr``      out    1       ``pclk``      APB3 error
   ``sens_clk``         in     1                     sensor reference clock, 50 MHz
   ``sens_rst_n``       in     1       async         sensor reset, active low
   ``temp_alarm``       out    1       ``sens_clk``  over-temperature alarm
   ``scan_en``          in     1       static        scan shift enable
   ``test_mode``        in     1       static        test mode
   ``scan_in``          in     16      shift         scan chain inputs
   ``scan_out``         out    16      shift         scan chain outputs
   ===================  =====  ======  ============  ========================================

In functional mode ``scan_en`` and ``test_mode`` are held at 0. The scan
chains exist only in the netlist after scan insertion, and in the RTL
``scan_out`` is driven low. In the netlist each ``scan_out`` bit is the last
register of its chain gated by ``scan_en``, so that it is also 0 whenever
``scan_en`` is 0.

3 Core timeline
===============

3.1 Reset and initialization
----------------------------

Let edge ``R`` be the first ``clk`` edge that samples ``rst_n`` high after a
core reset. The core logic leaves reset at edge ``E0 = R + 2``. From ``E0``
to ``E0 + 127`` the block writes zero into every word of its sixteen counter
and state banks and its two probability copies. Sweep 0 starts at
``S0 = E0 + 128``, and sweep ``n`` starts at ``Sn = S0 + n * N``.

Let edge ``T`` be the first ``clk`` edge that samples ``rst_n`` low. The
reset takes hold at edge ``T + 2`` (section 1), and outputs registered at
``T + 1`` and before are those of normal operation. From ``T + 2`` the
records sampled before ``S0 - 1`` are ignored, ``mark_valid`` and
``pfc_valid`` are 0 until ``S0``, and the APB side sees the core as in reset
(section 6.4).

3.2 Record counting
-------------------

Each valid record adds its byte count to its queue's counter in its lane. A
record sampled at edge ``t``, with ``t >= S0 - 1``, is counted in interval
``k`` when ``Sk - 1 <= t <= S(k+1) - 2``, and interval ``k`` is summed by
sweep ``k + 1``. Records sampled before ``S0 - 1`` are ignored, and an
ignored departure sampled at ``t`` gives ``mark_valid = 0`` and
``mark_ce = 0`` at ``t + 3``. Any mix of
queues is accepted on any lane in any cycle, including the same queue on
several lanes in one cycle and the same queue on one lane in consecutive
cycles. Every such record is counted exactly once.

The counter of a queue in one lane is 16 bits wide and wraps. Each wrap is
logged with its queue number in a carry log of eight entries per lane and
per bank. The sum taken for sweep ``k + 1`` is the 16-bit value plus 65,536
for each logged carry, so a lane counts up to 589,823 bytes for one queue in
one interval without loss. At line rate, 6.4 Tb/s, a lane carries about 753
bytes a cycle. That is 129 kB in a sweep at ``L`` = 3 and 386 kB at ``L`` =
1, which need at most two and six carries. When a lane's log for the interval is
full, a counter that would wrap holds at 65,535 instead, and the bytes above
that are lost. This is the only loss of counts.

For sweep ``n`` and queue ``q`` the block forms:

- ``A`` = the sum of the four arrival lanes' counts of ``q`` (22 bits),
- ``C`` = the sum of the two departure lanes' counts of ``q`` (21 bits).

In sweep 0 both are 0.

3.3 Fair-rate update
--------------------

Each queue holds a depth ``D`` (24 bits, unsigned), a fair rate ``F`` (18
bits, unsigned), an integral term ``J`` (21 bits, two's complement) and an
XOFF bit ``X``. All four are 0 after reset. Sweep ``n`` updates every queue
once, in queue order, with the configuration of the queue's class that is in
force for that sweep (section 6.3). In the formulas below all arithmetic is
on integers of unlimited width, ``>>> 8`` is an arithmetic right shift that
rounds toward minus infinity, and ``clamp(x, lo, hi)`` is
``min(max(x, lo), hi)``.

.. table:: Update of one queue

   =====  =========================================================================
   Step   Result
   =====  =========================================================================
   1      ``D' = clamp(D + A - C, 0, 2^24 - 1)``
   2      ``e = D' - Dref``
   3      ``P = (Kp * e) >>> 8`` and ``I = (Ki * e) >>> 8``
   4      ``J1 = clamp(J + I, -P, Fmax - P)``
   5      ``J' = clamp(J1, -2^20, 2^20 - 1)``
   6      ``F' = clamp(Fmax - P - J', 0, Fmax)``
   7      ``p = min(255, floor(256 * (A - F') / A))`` if ``A > F'``, else 0
   8      ``X' = 1`` if ``H = 1`` or ``D' >= xoff``, else ``0`` if ``D' < xon``, else ``X``
   =====  =========================================================================

``p`` is 255 when ``F'`` is 0 and ``A`` is not. ``H`` is the pause hold of section 3.5. In
sweep 0 the block writes ``X' = 1`` for every queue. ``D'``, ``F'``, ``J'``
and ``X'`` replace the stored values, and ``p`` becomes the queue's marking
probability.

3.4 PFC events
--------------

Queue ``q`` is handled in step ``s = floor(q / L)`` of a sweep, in slot
``q mod L``. Its event, if any, is registered on that slot at edge
``Sn + 32 + s``, with ``pfc_port = q[8:3]``, ``pfc_class = q[2:0]`` and
``pfc_xoff = X'``. An event is sent in sweep 0 for every queue, with
``pfc_xoff = 1``, and in a later sweep for every queue whose ``X'`` differs
from ``X``. A slot with no event has ``pfc_valid = 0``. At ``L`` = 3 slot 2
of the last step carries no queue.

3.5 Pause hold
--------------

A core reset sets the pause hold ``H``. While ``H`` is 1, every queue keeps
``X = 1``, so no XON is sent. This is because a core reset clears the depths
while the traffic manager's queues can still be full. Software clears ``H``
with the ``RELEASE`` command (section 6.2) once it knows that the traffic
manager's queues have drained. ``H`` is then 0 from the first sweep that uses
the set carried by that command, and each queue sends XON in that sweep if
its ``D'`` is below ``xon``.

3.6 Probabilities and marks
---------------------------

Probability word ``w`` holds the eight classes of port ``w``, byte ``b`` at
bits ``[8b +: 8]`` for class ``b``. Both copies are written with the whole
word at edge ``Wn(w) = Sn + 32 + floor((8w + 7) / L)``, which is
``Sn + 35 + 4w`` at ``L`` = 2.

A departure record on lane ``i`` sampled at edge ``t``, with
``t >= S0 - 1``, gives a mark registered at edge ``t + 3``:
``mark_valid[i] = 1`` and ``mark_ce[i] = (r < p)``. Here ``p`` is the byte of
its queue in copy ``i`` as it stands after the writes at edges up to and
including ``t + 2``, so a departure whose read meets the rewrite of its word
takes the new word. ``r`` is bits ``[7:0]`` of marker ``i``'s random
generator after edge ``t + 2``. A departure record with ``dep_valid = 0``
gives ``mark_valid[i] = 0`` and ``mark_ce[i] = 0`` at ``t + 3``. The latency
from the west pins to the east pins is therefore 4 cycles for every packet.

Each marker has a 31-bit linear feedback shift register ``G``. One step is
``G = {G[29:0], G[30] ^ G[27]}``, for the polynomial ``x^31 + x^28 + 1``.
``G`` holds its seed while the core is in reset, and advances by eight steps
at every edge from ``E0`` on. The seeds are ``31'h12345678`` for marker 0
and ``31'h76543210`` for marker 1. ``r = G[7:0]`` is uniform over 0 to 255
over the generator's period, so the mark rate of a queue with probability
``p`` is ``p / 256``.

4 APB register map
==================

4.1 Access rules
----------------

Every access takes the APB3 setup and access phases. An access completes in
its first access cycle, with ``apb_pready = 1``, except a commit that waits
for an earlier transfer (section 6.2). ``apb_pready`` is 0 while the APB
logic is in reset. An access still open when the APB logic leaves reset,
whether a waiting command that the reset cancelled or an access whose setup
phase fell in the reset, is answered as an access whose setup phase ends at
the first ``pclk`` edge after the reset.
The response and read data are decided at the edge that ends the setup phase,
or at the last edge of a waiting access, so ``STATUS`` and the ready checks
below are those of that edge, one ``pclk`` period before the access
completes. Reads of write-only bits return 0, and writes to read-only bits
are ignored. Bits outside the fields read 0 and ignore writes.
An access to an address not in the map completes with ``apb_pslverr = 1``,
has no effect and reads 0.

Registers belong to one of three groups. Global registers are always
accessible. Core registers are the class registers and ``SWEEP_COUNT``.
Sensor registers are ``SENSOR_CTRL``, ``ALARM_THRESHOLD`` and
``SENSOR_CODE0`` to ``SENSOR_CODE3``. While ``STATUS.CORE_READY`` is 0, an
access to a core register completes at once with ``apb_pslverr = 1``, no
effect and read data 0. While ``STATUS.SENSOR_READY`` is 0 the same holds for
sensor registers.

4.2 Global registers
--------------------

The global registers are listed below.

.. table:: Global registers

   =======  ====================  ======  =============  ==========================================================
   Offset   Name                  Access  Reset          Fields
   =======  ====================  ======  =============  ==========================================================
   0x000    ``ID``                RO      0x434E4D01     block identifier
   0x004    ``STATUS``            RO      0x00000000     [0] CORE_READY, [1] SENSOR_READY, [2] CORE_BUSY,
                                                         [3] SENSOR_BUSY, [4] PAUSE_HOLD, [5] ALARM
   0x008    ``COMMAND``           WO      0              [0] COMMIT_CORE, [1] COMMIT_SENSOR, [2] RELEASE
   0x00C    ``SWEEP_COUNT``       RO      0              sweeps started since the core reset, sweep 0 included
   0x010    ``SENSOR_CTRL``       RW      0x00000010     [0] ENABLE, [5:4] CHANNEL
   0x014    ``ALARM_THRESHOLD``   RW      0x00000FFF     [11:0] temperature code at which the alarm sets
   0x020    ``SENSOR_CODE0``      RO      0              [11:0] latest code of channel 0 (temperature), [31] VALID
   0x024    ``SENSOR_CODE1``      RO      0              as above, channel 1
   0x028    ``SENSOR_CODE2``      RO      0              as above, channel 2
   0x02C    ``SENSOR_CODE3``      RO      0              as above, channel 3
   =======  ====================  ======  =============  ==========================================================

``CORE_READY`` is 1 once the APB side has seen the core leave reset and
initialization, and ``SENSOR_READY`` likewise for the sensor domain. Both are
synchronized copies and lag their domain by up to three ``pclk`` periods.
``CORE_BUSY`` and ``SENSOR_BUSY`` are 1 while a transfer to that domain is in
flight. ``PAUSE_HOLD`` and ``ALARM`` are synchronized copies of ``H`` and
``temp_alarm``, and ``SWEEP_COUNT`` and the sensor codes are snapshots.
``PAUSE_HOLD``, ``ALARM``, ``SWEEP_COUNT`` and the sensor codes are each
refreshed within eight ``pclk`` periods of a change in their domain.

4.3 Class registers
-------------------

Class ``c`` (0 to 7) has five registers at ``0x100 + 0x20 * c``.

.. table:: Class registers

   ========  ==========  ======  ==========  ====================================
   Offset    Name        Access  Reset       Fields
   ========  ==========  ======  ==========  ====================================
   +0x00     ``GAIN``    RW      0x00001040  [7:0] Kp, [15:8] Ki
   +0x04     ``DREF``    RW      0x00010000  [23:0] reference depth
   +0x08     ``XOFF``    RW      0x00100000  [23:0] XOFF threshold
   +0x0C     ``XON``     RW      0x00080000  [23:0] XON threshold
   +0x10     ``FMAX``    RW      0x00003000  [17:0] largest fair rate
   ========  ==========  ======  ==========  ====================================

The reset values are also the values that the core uses from its own reset
until the first set arrives.

5 Sensor
========

The ``tvsensor`` macro converts one channel at a time. ``cnm_sensor_if``
runs conversions back to back while ``ENABLE`` is 1 in the sensor domain.
Even-numbered conversions, counted from 0 after the sensor domain leaves
reset or ``ENABLE`` rises, use channel 0 (temperature), and odd-numbered ones
use the ``CHANNEL`` field. Each result is stored as the latest code of the
channel that produced it, with ``VALID`` set. A conversion that is running
when ``ENABLE`` falls completes and stores its code.

``temp_alarm`` is registered in ``sens_clk``. Apart from a sensor domain
reset, it changes only when a channel 0 code is stored, at the ``sens_clk``
edge that stores it. The codes of other channels leave it unchanged. With ``T`` the ``ALARM_THRESHOLD`` in force in
the sensor domain, a stored channel 0 code ``c`` sets or clears the alarm as
the table below states.

.. table:: Alarm update on a channel 0 code

   ===========================  ==============  =================
   Code                         Alarm was 0     Alarm was 1
   ===========================  ==============  =================
   ``c >= T``                   becomes 1       stays 1
   ``T - 64 <= c < T``          stays 0         stays 1
   ``c < T - 64``               stays 0         becomes 0
   ===========================  ==============  =================

The clear level ``T - 64`` is fixed and has no register field. A code that
sits at the threshold, or moves by less than 64 around it, therefore sets the
alarm once and never clears it. With ``T`` of 64 or less no code is below
the clear level, so a set alarm stays set until the sensor domain is reset.

A new ``ALARM_THRESHOLD`` takes effect in the sensor domain as section 6.3
states. It does not change the alarm by itself: the next channel 0 code is
compared with the new ``T`` by the table above, so an alarm that is set when
``T`` is raised clears only at a code below the new ``T - 64``. A code
stored at the edge at which the sensor domain captures a new set is compared
with the ``T`` in force before that edge.

A sensor domain reset clears ``temp_alarm`` at the edge at which it takes
hold (section 6.4). After the reset the alarm is 0 until a channel 0 code at
or above ``T`` is stored. ``STATUS.ALARM`` is a synchronized copy of
``temp_alarm`` (section 4.2) and follows it through every change above.

Channel 0 is read at least once every two conversions. A conversion takes
the sensor's stated conversion time of 16 ``sens_clk`` periods plus three
periods of sequencing.

6 Clock domains and configuration transfer
==========================================

6.1 Working, committed and active sets
--------------------------------------

Software writes the class registers, ``SENSOR_CTRL`` and ``ALARM_THRESHOLD``
as working registers in the ``pclk`` domain. A commit copies a domain's
working registers into its committed set and transfers the committed set to
the domain, where it becomes the active set. The transfer is a four-phase
handshake with the data held still. The receiver captures only on a rising
request, and each side's reset returns its own request or acknowledge to 0.
The committed set is not changed by an APB reset alone.

``SWEEP_COUNT`` and the sensor codes return to the ``pclk`` domain as
snapshots over the same kind of handshake. Their receivers have no reset and
settle from the request alone, so an APB reset neither drops nor repeats a
snapshot, and snapshots are also taken while the APB logic is in reset. A
reset of the source domain makes the sender send its snapshot again.

6.2 Commands
------------

Writing 1 to ``COMMIT_CORE`` or ``COMMIT_SENSOR`` commits that domain.
Writing 1 to ``RELEASE`` commits the core set and also carries the release of
the pause hold (section 3.5). Bits written 0 do nothing. A command to a
domain whose transfer is still in flight waits with ``apb_pready = 0`` until
that transfer completes. While the domain is out of reset this takes at
most 9 ``pclk`` periods for the core and 21 for the sensor, whose handshake
runs at 50 MHz. The core stages one set for its next sweep, and a newer set
replaces a staged set whose sweep has not started. A set staged at edge
``Sn`` or before is loaded at ``Sn + 7``, and the core accepts no transfer
at edges ``Sn + 1`` to ``Sn + 7`` while it waits. The bounds above include
that wait. A command with both domain bits set runs as one command. It
waits until both domains are idle, and completes with ``apb_pslverr`` and no
effect if either domain is not ready. A command to a domain whose ready bit is 0 completes
at once with ``apb_pslverr = 1`` and no effect, and a command waiting on such
a domain is dropped in the same way. Writes to working registers never wait.

6.3 When a set takes effect
---------------------------

The core captures a set only at a sweep boundary, and the set is in force for
every queue of the sweeps that start at or after that boundary. A commit
whose APB access completes at ``pclk`` edge ``P`` is in force from the first
sweep whose start edge ``Sn`` is at least 8 ``clk`` periods after ``P``, and
never earlier than the sweep whose start follows ``P``. A testbench that
wants a known sweep completes the commit more than 8 ``clk`` periods before
that sweep's start.

The sensor domain applies a set at the ``sens_clk`` edge at which it
captures it, within four ``sens_clk`` periods of ``P``.

6.4 Resets of one domain
------------------------

The three domains can be reset alone. The table below states what each reset
does.

.. table:: Reset of one domain

   ================  ==========================================================================
   Reset             Effect
   ================  ==========================================================================
   ``rst_n``         Clears the core, re-initializes the banks (section 3.1), sets the pause
                     hold and loads the reset values of the class registers as the active set.
                     From ``S0`` the APB side transfers the committed set again, which is in
                     force from sweep 1. If ``S0`` falls in an APB reset, the transfer
                     follows when the APB logic leaves reset, and the set is in force at
                     the latest from the first sweep that starts 13 ``pclk`` periods after
                     that. Sweep 0 reports XOFF for every queue.
   ``presetn``       Returns the working registers and ``STATUS`` flags to their reset values
                     and cancels a waiting command. A transfer in flight that its domain has
                     not captured is withdrawn, and the APB side transfers the committed set
                     again when it leaves reset, with the release of a ``RELEASE`` that the
                     withdrawn transfer carried, so the committed sets, the core and the
                     sensor are unchanged. A commit met by an APB reset can therefore take
                     force later than section 6.3 states, at the latest from the first sweep
                     that starts 13 ``pclk`` periods after the APB logic leaves reset. The
                     ready bits, ``PAUSE_HOLD`` and ``ALARM`` show their domains again
                     within three ``pclk`` periods of the APB logic leaving reset (in
                     release 1.1 ``CORE_READY`` can take longer, section 9). The
                     ``SWEEP_COUNT`` and sensor code snapshots keep their values and are
                     refreshed within eight ``pclk`` periods of a change in their domain,
                     in or out of an APB reset, so a value stored before the APB logic
                     leaves reset is read from 12 ``pclk`` periods after that at the
                     latest.
   ``sens_rst_n``    Stops conversions, clears the codes and ``VALID`` bits, deasserts
                     ``temp_alarm`` and loads the reset values of ``SENSOR_CTRL`` and
                     ``ALARM_THRESHOLD`` as the active set. The working registers keep
                     their values. When the sensor domain leaves reset the APB side
                     transfers the committed sensor set again.
   ================  ==========================================================================

The committed sets return to their reset values when ``presetn`` and the
domain's reset pin are low together for at least 8 ``sens_clk`` periods
(160 ns), as at power-up. A shorter overlap may leave them unchanged. The
core's initialization after its reset does not count as its reset here.
Because the core's reset state is held for 16 ``clk`` periods after the core
reset before ``pclk`` samples it, an APB reset that takes hold up to about
16 ``clk`` periods and one ``pclk`` period after the core leaves reset can
also return the committed core set.

The core takes no transfer from the edge at which its reset takes hold until
``S0``. Because ``CORE_READY`` lags the core by up to three ``pclk``
periods, a command can still be accepted just after a core reset takes hold.
Such a command completes without ``apb_pslverr`` and updates the committed
set, but its transfer is dropped in the core, and a ``RELEASE`` in it is lost.
The reload from ``S0`` carries the committed set without the release, so
``H`` stays 1 and ``PAUSE_HOLD`` reads 1 once ``CORE_READY`` is 1 again.
Software must write ``RELEASE`` after a core reset only once ``CORE_READY``
reads 1, and can check ``PAUSE_HOLD`` to see whether the release took effect.

6.5 Meeting requests
--------------------

Where two requests meet on one address or resource the outcome is as listed.

.. table:: Outcomes of meeting requests

   ====================================================  ==================================================
   Case                                                  Outcome
   ====================================================  ==================================================
   Records for one queue on several lanes in one cycle   Each lane counts its own record, all are summed.
   Records for one counter word on one lane in           Both are counted. The second sees the first's
   consecutive cycles, or two cycles apart               update.
   A record sampled at ``Sk - 2`` or ``Sk - 1``          Counted in interval ``k - 1`` or ``k`` as
                                                         section 3.2 states.
   A departure read meeting the rewrite of its           The departure uses the new word.
   probability word
   A write to a working register during a transfer       The transfer carries the committed set. The write
                                                         lands in the working register at once.
   A command while the same domain's transfer is in      The command waits, then commits the working
   flight                                                registers as they are when it completes.
   A core set arriving while an older one is staged      Replaces the older set if that set's sweep has
                                                         not started, otherwise waits until ``Sn + 8``
                                                         (section 6.2).
   A command to a domain in reset                        Completes at once with ``apb_pslverr``.
   A command accepted while ``CORE_READY`` still reads   Completes normally and commits the set. The core
   1 after a core reset took hold                        drops the transfer, and ``H`` stays 1.
   An access in the first ``pclk`` cycle after the       Completes normally.
   APB logic leaves reset
   A record in the first cycle after ``S0 - 1``          Counted in interval 0.
   A sensor register access in the first cycle after     Completes normally.
   ``SENSOR_READY`` rises
   A channel 0 code stored at the ``sens_clk`` edge      The alarm is updated with the threshold in force
   that captures a new sensor set                        before that edge.
   ====================================================  ==================================================

7 Changes from release 1.0
==========================

Release 1.1 changes the two behaviours listed below. Ports, registers,
reset values and every other timing are those of release 1.0. Because
``scan_out`` is constant in functional mode, the functional timing views of
release 1.1 have no arcs to it, and the shift-mode views carry them.

.. table:: Changes from release 1.0

   ===============  ==========================================  ==========================================
   Item             Release 1.0                                 Release 1.1
   ===============  ==========================================  ==========================================
   ``temp_alarm``   Follows every channel 0 code: 1 at or       Sets at or above ``ALARM_THRESHOLD``,
                    above ``ALARM_THRESHOLD``, 0 below it       clears below ``ALARM_THRESHOLD - 64``
                                                                (section 5)
   ``scan_out``     Last register of each chain, in every mode  Last register of each chain while
                                                                ``scan_en`` is 1, otherwise 0 (section 2)
   ===============  ==========================================  ==========================================

8 The 1,250 MHz grade
=====================

The grade ``krosnova_cnm_1250`` runs ``clk`` at 1.25 GHz (800 ps). Its
releases 1.2 and 1.4 behave as release 1.3 of the 1,062.5 MHz block
(section 9), its release 1.6 as release 1.5 (section 10) and its release
1.8 as release 1.7 (section 11). Its ports,
pin order, registers, reset values and every timing given in ``clk`` cycles
are those of the 1,062.5 MHz block, so a sweep lasts 171 cycles and the
events keep their edges (sections 3 and 6). Times
given in ns, such as the bound of section 6.3, are counted in ``clk``
periods of 800 ps.

``STATUS.CORE_READY`` of the grade lags the core by at most three ``pclk``
periods in every case, as section 4.2 states. In releases 1.0 and 1.1 it
also waits for a ``SWEEP_COUNT`` snapshot, and when a snapshot is in flight
as the core becomes ready, such as the one repeated after an APB reset, it
can rise up to one transfer later.

9 Changes in release 1.3
========================

Release 1.3 is release 1.1 with fault F1 of the design review fixed.
``STATUS.CORE_READY`` is the synchronized ready flag alone and lags the
core by at most three ``pclk`` periods in every case, as section 4.2
states. In release 1.1 it also waited for a ``SWEEP_COUNT`` snapshot, and
when a snapshot was in flight as the core became ready it could rise up to
one transfer later. Ports, pin order, registers, reset values and every
other behaviour and timing are those of release 1.1, including the
refresh bound of ``SWEEP_COUNT`` in section 4.2.

The table below gives the one change.

.. table:: Changes from release 1.1

   ===================  ===========================================  ===========================================
   Item                 Release 1.1                                  Release 1.3
   ===================  ===========================================  ===========================================
   ``CORE_READY``       1 once the ready flag is set and a snapshot  1 once the ready flag is set, at most three
                        taken with the core ready has arrived        ``pclk`` periods after the core is ready
   ===================  ===========================================  ===========================================

A change of the core's ready state still starts a status snapshot, so the
timing of ``SWEEP_COUNT`` refreshes is that of release 1.1. Software that
reads ``SWEEP_COUNT`` right after ``CORE_READY`` rises can read the count
from before the first sweep, 0, within the refresh bound.

10 Changes in releases 1.5 and 1.6
==================================

Release 1.5 is release 1.3 on a new layout, and release 1.6 is release 1.4
of the grade, each with the changes below. Ports, pin order, registers,
reset values and every other behaviour and timing are those of releases
1.3 and 1.4.

The table below lists the changes.

.. table:: Changes from releases 1.3 and 1.4

   =====================  ===========================================  ===========================================
   Item                   Releases 1.3 and 1.4                         Releases 1.5 and 1.6
   =====================  ===========================================  ===========================================
   A. Staged core set     A set arriving at ``Sn + 1`` while another   No transfer is accepted at ``Sn + 1`` to
                          was staged for sweep ``n`` replaced it and   ``Sn + 7`` while a set is staged, so the
                          lost that sweep start, so neither set was    bound of section 6.3 holds for every
                          in force before sweep ``n + 1``              commit (section 6.2)
   B. Domain resets       The snapshot receivers were cleared by the   The snapshot receivers have no reset, and
                          APB reset, which reached the senders as a    ``SWEEP_COUNT`` and the sensor codes are
                          flag one ``pclk`` period long that           refreshed within eight ``pclk`` periods of
                          ``sens_clk`` could miss, so a snapshot in    a change in their domain, in or out of an
                          flight could be lost until the code changed  APB reset (section 6.1). The core's reset
                                                                       state is held for 16 ``clk`` periods, so
                                                                       ``pclk`` sees every core reset that takes
                                                                       hold (section 6.4)
   =====================  ===========================================  ===========================================

The outline of both releases is that of release 1.0, a die of 192.24 x
129.60 um, 1.483 times wider than tall, around a core of 187.92 x 125.28 um
(1.500). The aspect of the die misses the specification's 1.5 and is listed
as an open item, because the outline is fixed (integration notes, section
2).

11 Changes in releases 1.7 and 1.8
==================================

Release 1.7 is release 1.5 and release 1.8 is release 1.6, each on a new
layout with the change below. Ports, pin order, registers, reset values,
outline and every other behaviour and timing are those of releases 1.5 and
1.6.

The table below lists the change.

.. table:: Changes from releases 1.5 and 1.6

   =====================  ===========================================  ===========================================
   Item                   Releases 1.5 and 1.6                         Releases 1.7 and 1.8
   =====================  ===========================================  ===========================================
   C. ``RELEASE`` met by  A ``RELEASE`` that completed at the edge at  The set sent again after the APB reset
   an APB reset           which an APB reset took hold committed its   carries the release, which takes force at
                          set, but the set was sent again after the    the latest from the first sweep that
                          reset without the release, so ``H`` stayed   starts 13 ``pclk`` periods after the APB
                          1 until software wrote ``RELEASE`` again     logic leaves reset (section 6.4)
   =====================  ===========================================  ===========================================

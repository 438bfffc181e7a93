.. ==========================================================================
.. plan.rst
.. Krosnova-CNM implementation, floorplan and clocking
.. ==========================================================================

=========================
Krosnova-CNM design plan
=========================

Krosnova-CNM (``krosnova_cnm``) is the congestion-notification and
fair-share monitor of one egress pipeline. It is one flat hardened block in
ASAP7 at 1.0625 GHz, with 18 register-file macros and the thermal and
voltage sensor ``tvsensor``. A flat block suits about 50,000 cells and 18
macros, and the rate engine surrounds the sensor at the center, where a
partition edge would cut it off from the twelve counter banks it reads. What
is seen at the ports and registers is stated in the Krosnova-CNM interface
specification. This plan describes how the block is built, placed and
clocked.

1 Units and data flow
=====================

Records enter on the west edge and marks and events leave on the east edge,
so the data flows along the long dimension of the block. Each of the six
record lanes adds its byte counts into one of its two counter banks while
the drain reads and clears the other. At each sweep edge the lanes swap
banks. The drain hands the rate engine ``RATE_LANES`` queues a cycle in
queue order, each with its arrival sum ``A`` and departure sum ``C``. The
engine reads the queue's state word, runs the fair-rate update, writes the
state back, and passes the marking probability to the probability store and
any change of the XOFF bit to the PFC unit. The store writes whole
probability words into two copies, one for each departure lane, and each
marker reads its copy for each departure record.

The units are listed below in data-flow order. Memories, clock gates and
synchronizers are instantiated only through the wrappers ``cnm_ram_1r1w``,
``cnm_clock_gate``, ``cnm_sync`` and ``cnm_reset_sync``.

.. table:: Units

   ====================  ===========================  ========================================  ==============
   Unit                  Instances                    Function                                  Macros
   ====================  ===========================  ========================================  ==============
   ``cnm_lane``          ``u_arr0`` to ``u_arr3``,    input register, two-stage                 2 x 128x64
                         ``u_dep0``, ``u_dep1``       read-modify-write, carry log              each
   ``cnm_sweep_ctrl``    ``u_sweep``                  initialization, sweep edges, sweep count  none
   ``cnm_drain``         ``u_drain``                  reads and clears the drained banks,       none
                                                      forms ``A`` and ``C``
   ``cnm_rate_engine``   ``u_engine``                 depth, PI update, divider, XOFF compare   4 x 128x64
   ``cnm_prob_store``    ``u_prob``                   packs and writes probability words        2 x 64x64
   ``cnm_pfc``           ``u_pfc``                    XOFF and XON events, one slot per lane    none
   ``cnm_marker``        ``u_mark0``, ``u_mark1``     transport, random byte, CE mark           none
   ``cnm_apb``           ``u_apb``                    APB3 slave, working registers             none
   ``cnm_config_sync``   ``u_sync``                   committed and active sets, handshakes     none
   ``cnm_sensor_if``     ``u_sensor``                 conversion sequencing, codes, alarm       ``tvsensor``
   ====================  ===========================  ========================================  ==============

The logic of each domain runs on that domain's clock (section 8). The class
configuration crosses from ``pclk`` into ``clk`` and the sensor
configuration into ``sens_clk`` through four-phase handshakes with the data
held still, and status returns to ``pclk`` the same way, as the interface
specification states in section 6.

2 Formats and widths
====================

The words that the block stores or passes between units are listed below.
Bit positions are those of the RTL.

.. table:: Stored and internal words

   ======================  ======  ================================================================
   Word                    Bits    Contents
   ======================  ======  ================================================================
   Record                  24      valid, queue (9), byte count (14)
   Counter word            64      four 16-bit counters, field ``f = q[1:0]`` at
                                   ``[16*f +: 16]``, at address ``q[8:2]``
   Carry log               76      eight queue numbers (9 each) and a count of used entries
                                   (4), one log per lane and per bank
   Arrival sum ``A``       22      sum of the four arrival counts of one queue
   Departure sum ``C``     21      sum of the two departure counts of one queue
   State word              64      ``X`` [63], ``J`` [62:42], ``D`` [41:18], ``F`` [17:0]
   Probability word        64      eight 8-bit probabilities, class ``b`` at ``[8*b +: 8]``, at
                                   address ``q[8:3]``
   Random generator        31      one per marker, ``r`` is its low byte
   ======================  ======  ================================================================

A counter is 16 bits wide and wraps, and each wrap is logged with its
queue number so that no count is lost. A lane's count of a queue is the
counter value plus 65,536 for each log entry of that queue, at most 589,823
bytes. The drain adds the 16-bit fields and the numbers of matching log
entries separately and joins them. ``A`` is then the field sum plus 65,536
times the carry sum. ``A`` and ``C`` cannot saturate, because they are wide
enough for the largest counts (4 x 589,823 is below ``2^22`` and 2 x 589,823
below ``2^21``). Section 11.4 derives the counter width and the log depth.

3 Sweep and swap timing
=======================

After a core reset the block zero-fills its banks for 128 cycles from edge
``E0`` and starts sweep 0 at ``S0 = E0 + 128``. A sweep visits every queue
once, ``L`` queues a cycle, and lasts ``N = ceil(512 / L)`` cycles, so
sweep ``n`` starts at ``Sn = S0 + n * N``. The interface specification
defines these edges in section 3.1 and the interval in which a record is
counted in section 3.2.

3.1 Timing at two rate lanes
----------------------------

At ``L`` = 2 a sweep lasts 256 cycles. The table below gives the events of
sweep ``n`` relative to its start edge.

.. table:: Sweep events at L = 2

   =================  ==============================================================
   Edge               Event
   =================  ==============================================================
   ``Sn - 1``         first record of interval ``n`` is sampled
   ``Sn``             lanes read their other bank from here on  
   ``Sn + 1``         last write of interval ``n - 1`` into the drained bank
   ``Sn + 1 + 2w``    drain reads word ``w`` of the six drained banks
   ``Sn + 2 + 2w``    drain clears word ``w``
   ``Sn + 4 + s``     drain registers step ``s`` (queues ``2s`` and ``2s + 1``)
   ``Sn + 7``         core receiver can capture a new configuration set
   ``Sn + 32 + s``    PFC event of step ``s``
   ``Sn + 35 + 4w``   probability word ``w`` written into both copies
   ``Sn + 256``       next sweep starts, lanes swap again
   =================  ==============================================================

The step stream has no gaps between sweeps, because step 255 of sweep ``n``
is registered at ``S(n+1) + 3`` and step 0 of the next sweep one edge
later.

3.2 One and three rate lanes
----------------------------

``RATE_LANES`` can be set from 1 to 3 without a change of the interface.
The items that change with it are listed below.

.. table:: Sweep timing by lane count

   ==========================  =============  ==============  ========================
   Item                        L = 1          L = 2           L = 3
   ==========================  =============  ==============  ========================
   Sweep length ``N``          512            256             171
   Queues a step               1              2               3, 2 in the last step
   Drain word spacing          4 cycles       2 cycles        4/3 cycles on average
   Probability word write      ``Sn+39+8w``   ``Sn+35+4w``    ``Sn+32+floor((8w+7)/3)``
   State banks of a rate lane  all four       two             all four
   PFC slots                   1              2               3
   ==========================  =============  ==============  ========================

At one and three lanes each rate lane reads all four state banks,
which lie on both long edges about 95 um apart, and the state read no longer
fits one cycle. The bank map and the floorplan below are therefore stated
for two lanes, the release value.

4 Memories
==========

All storage of per-queue data is in 18 ASAP7 register-file macros, each
behind ``cnm_ram_1r1w``. The macros are listed below with the path of the
macro instance.

.. table:: Macros

   =================================  ========================  =======  ===============================================
   Instance                           Macro                     Count    Contents and address
   =================================  ========================  =======  ===============================================
   ``u_arrK/u_bank_X/u_macro``        ``fakeregfile_128x64``    8        arrival counters of lane K (0 to 3), bank X
                                                                         (a or b), word ``q[8:2]``
   ``u_depK/u_bank_X/u_macro``        ``fakeregfile_128x64``    4        departure counters of lane K (0 or 1), bank
                                                                         X, word ``q[8:2]``
   ``u_engine/u_stateB/u_macro``      ``fakeregfile_128x64``    4        state of the queues with ``q[1:0] = B``,
                                                                         word ``q[8:2]``
   ``u_prob/u_copyK/u_macro``         ``fakeregfile_64x64``     2        probabilities for departure lane K, word
                                                                         ``q[8:3]``
   =================================  ========================  =======  ===============================================

At two rate lanes lane 0 takes the even queues and lane 1 the odd ones, so
lane 0 uses only state banks 0 and 2 and lane 1 only banks 1 and 3. The two
probability copies are written with the same whole word at the same edge,
once the port's eight classes are known.

The read and write clocks of all macros are tied to ``clk``. The macro
gives unknown read data when one word is read and written on the same edge,
so the wrapper registers the written word and a hit flag at that edge and
returns the written word for that read. The block relies on this write-first
rule in four cases:

- a record two cycles behind another record to the same counter word,
- the drain's first read of a bank after the swap, against the lane's last
  write into it,
- the drain's last clear of a bank, against a lane's first read after the
  next swap,
- a marker read of a probability word that is being rewritten.

A record one cycle behind another to the same word is served by the lane's
forwarding path instead (section 5.1). The state banks do not meet the case,
because a queue's state is written back a few cycles after it is read and is
read again only in the next sweep.

During the 128 initialization cycles each bank owner writes zero to one
word a cycle, and the probability copies take the first 64 of those words.

5 Record lanes and drain
========================

5.1 Lane
--------

A lane reads its counter word at one edge, registers the word at the next
and writes the updated word at the edge after that. Splitting the
read-modify-write over two stages leaves the macro's read delay alone in
one stage and the add in the other (section 11.2). The stages of a record
sampled at edge ``t`` are listed below.

.. table:: Lane stages

   ==========  ========  ====================================================================
   Edge        Stage     Work
   ==========  ========  ====================================================================
   ``t``       input     valid, queue and byte count registered at the west edge, the valid
                         held at 0 until ``S0 - 1``
   ``t + 1``   read      word ``q[8:2]`` of the counting bank read, queue, bytes and bank
                         registered
   ``t + 2``   update    read word registered, or the write data of the record one edge ahead
                         when that record has the same word in the same bank
   ``t + 3``   write     field ``q[1:0]`` plus the bytes written back, a wrap logged in the
                         bank's carry log, or the field held at 65,535 when the log is full
   ==========  ========  ====================================================================

The counting bank is chosen at the read stage. A record sampled at
``Sn - 1`` is therefore read at ``Sn`` from the bank that interval ``n``
counts into.
The last record of interval ``n - 1`` writes the old bank at ``Sn + 1``. A
departure lane's input register also feeds its marker.

The carry log of a bank is emptied at the sweep edge at which the lanes
start counting into that bank again, which is the edge of the drain's last
compare against it.

5.2 Drain
---------

The drain reads a word of the six drained banks each time a step needs a new
word, compares it with the carry logs, clears it and forms the sums. The
stages of step ``s`` are listed below, at two rate lanes, for which word
``w = floor(s / 2)`` is read at ``Sn + 1 + 2w``.

.. table:: Drain stages

   ==================  ========  ==========================================================
   Edge                Stage     Work
   ==================  ========  ==========================================================
   ``Sn + s``          read      first queue of the step registered, with the word address
                                 and a read enable when the step needs a new word
   ``Sn + s + 1``      fetch     six drained banks read, address and bank registered for
                                 the clear
   ``Sn + s + 2``      hold      word and the matching carry counts registered, word
                                 cleared in the six banks
   ``Sn + s + 3``      sum       four arrival fields and two departure fields added, carry
                                 counts added
   ``Sn + s + 4``      step      carries joined above bit 16, step registered for the rate
                                 engine
   ==================  ========  ==========================================================

The first read of a sweep, at ``Sn + 1``, meets the lanes' last write into
the same bank, and the last clear, at ``Sn + 256``, meets the lanes' first
read after the next swap. The wrapper's write-first rule serves both and
leaves a bank clean before it is counted into again. At three rate lanes the hold
stage also keeps the previous word, because one step can take fields from
two words. The queue of slot 2 in the last step does not exist, and its sums
are driven to 0.

6 Rate engine
=============

6.1 Arithmetic
--------------

Each rate lane applies the update of the interface specification, section
3.3, to one queue a cycle. The multiplications ``Kp * e`` and ``Ki * e``
take an 8-bit gain and the 25-bit signed error and are split over two
stages. The clamps of ``J`` and ``F'`` are applied in the order that the
specification gives, because the first clamp of ``J`` is the anti-windup
limit that keeps ``F'`` within 0 and ``Fmax``.

The probability ``p = floor(256 * (A - F') / A)`` is an 8-bit quotient,
since ``A - F'`` is below ``A``. It is formed by a restoring divider that
retires two quotient bits a stage. When ``A`` does not exceed ``F'``, which
includes ``A = 0``, the probability is forced to 0.

The engine takes a queue's class configuration at the one stage that forms
``e`` and carries the gains, ``Fmax`` and the thresholds with the queue from
there. A set captured by the core receiver is therefore used for all queues
of one whole sweep.

6.2 Stable gain range
---------------------

The fair-rate loop is modelled per queue and per sweep, with the queue as
the integrating plant. The fair rate of sweep ``n`` sets the marks of the
interval that follows it. Senders follow those marks one sweep later, and
the next sweep sums their arrivals, so the arrivals of sweep ``n + 2`` equal
``F'`` of sweep ``n``. With ``kp = Kp / 256`` and ``ki = Ki / 256``, and no
clamp active, the model is

.. math::

   D_{n+2} = D_{n+1} + F_n - C, \qquad
   e_n = D_n - D_\mathrm{ref}, \qquad
   F_n = F_\mathrm{max} - k_p e_n - J_n, \qquad
   J_n = J_{n-1} + k_i e_n

so the plant is ``1 / (z (z - 1))`` from ``F`` to ``D``, and the
controller is ``((kp + ki) z - kp) / (z - 1)`` from ``e`` to ``-F``. The
characteristic polynomial of the closed loop is

.. math::

   z^3 - 2 z^2 + (1 + k_p + k_i) z - k_p

The Jury test of this cubic gives four conditions:

- ``P(1) = ki > 0``,
- ``-P(-1) = 4 + 2 kp + ki > 0``, which always holds,
- ``kp < 1``,
- ``1 - kp^2 > 1 + ki - kp``, which is ``ki < kp (1 - kp)``.

The loop is therefore stable for ``0 < ki < kp (1 - kp)``. In register units
with the shift of 8 this is ``Ki >= 1`` and ``256 * Ki < Kp * (256 - Kp)``.
The widest range is at ``Kp`` = 128, where ``Ki`` can reach 63. ``Ki`` = 0
leaves a pole at 1, and the depth then settles away from ``Dref``. Without the
sender delay the polynomial is ``z^2 + (kp + ki - 2) z + (1 - kp)``, which is
stable for all register pairs with ``Kp`` and ``Ki`` of at least 1. The
sender delay alone sets the range.

The script ``doc/pi_stability.py`` applies the Jury test to all 65,536
register pairs, checks each against the roots of the polynomial, and checks
the closed form above. Its figures are listed below.

.. table:: Largest stable Ki by Kp (doc/pi_stability.py)

   ======  ===================
   Kp      Largest stable Ki
   ======  ===================
   1       none
   2       1
   8       7
   16      14
   32      27
   64      47
   96      59
   128     63
   160     59
   192     47
   224     27
   254     1
   255     none
   ======  ===================

In all, 10,773 of the 65,536 register pairs are stable. The reset gains
(``Kp`` = 64, ``Ki`` = 16) stay stable for ``Ki`` from 1 to 47 at that
``Kp`` and for ``Kp`` from 18 to 238 at that ``Ki``, which leaves a factor
of about three on either gain.

6.3 Settling at the reset gains
-------------------------------

At the reset gains the poles are 0.8370 +/- 0.2572j and 0.3261. The largest
radius, 0.8756, brings an error to 2% in 29.4 sweeps.

The script also runs the integer update from reset, with the clamps and the
rounding of the shift, for the reset values of ``Dref`` (65,536 bytes) and
``Fmax`` (12,288 bytes a sweep) and a departure rate of 6,144 bytes a sweep.
Its results are listed below.

.. table:: Settling from reset at Kp = 64, Ki = 16 (doc/pi_stability.py)

   ==================================  ==========================
   Figure                              Value
   ==================================  ==========================
   Largest depth                       73,004 bytes, 11.4% over
   Depth within 2% of ``Dref`` from    sweep 30
   Final depth                         65,545 bytes
   Time to settle at ``L`` = 2         7.2 us (30 x 256 cycles)
   ==================================  ==========================

The depth rests slightly above ``Dref`` because the shift rounds toward
minus infinity. The integral stops moving once ``Ki * e`` is below 256, so
the standing error is below ``256 / Ki`` bytes (16 bytes at the reset
gains). The testbench's closed-loop run compares the RTL with the same
update and checks the settling sweep.

6.4 Pipeline
------------

Each rate lane takes one queue a cycle. The stages of step ``s`` are listed
below, counted from the edge ``Sn + 4 + s`` at which the drain registers
the step.

.. table:: Rate lane stages

   ==========  ===================  =================================================================
   Stage       Edge                 Work
   ==========  ===================  =================================================================
   0           ``Sn + 4 + s``       step registered, state bank ``q[1:0]`` addressed
   1           ``Sn + 5 + s``       state word read, ``A`` and ``A - C`` registered
   2           ``Sn + 6 + s``       ``D``, ``J`` and ``X`` registered
   3           ``Sn + 7 + s``       ``D'`` with its clamp
   4           ``Sn + 8 + s``       class configuration sampled, ``e``, ``X'`` and the event flag
   5           ``Sn + 9 + s``       partial products of ``e`` with each 4-bit half of ``Kp`` and
                                    ``Ki``
   6           ``Sn + 10 + s``      products joined and shifted (``P`` and ``I``)
   7           ``Sn + 11 + s``      ``clamp(J + I + P, 0, Fmax)``, the anti-windup bound
   8           ``Sn + 12 + s``      ``J'`` within its 21-bit range, and ``F'``
   9           ``Sn + 13 + s``      state word written back, ``A - F'`` and ``A`` registered
   10 to 13    ``Sn + 14 + s`` to   divider, two quotient bits a stage
               ``Sn + 17 + s``
   14 to 27    ``Sn + 18 + s`` to   delay registers for ``p``, ``X'`` and the event flag
               ``Sn + 31 + s``
   28          ``Sn + 32 + s``      PFC event registered, probability word written when the step
                                    brings the port's class 7
   ==========  ===================  =================================================================

Stage 7 uses ``clamp(J + I, -P, Fmax - P) = clamp(J + I + P, 0, Fmax) - P``,
so ``P`` is taken off again at stage 8. The delay registers carry only 10
bits a lane, and the fixed offset of 28 cycles from the step to its event
costs little area.

The class configuration changes at one edge a sweep. The engine registers
``load_window`` high for one cycle at stage 2 of step 0 (``Sn + 6``), the
core receiver captures a waiting set at ``Sn + 7``, and step 0 samples it
at ``Sn + 8``. The last step of the sweep before samples at ``Sn + 7`` and so
still uses the old set. A set that carries ``RELEASE`` clears the pause hold
from step 0 of the sweep that uses it.

7 Probabilities and the mark path
=================================

A departure record passes four register stages on its way to the east
pins, and each mark leaves four cycles after its record is presented,
whatever the queue. The stages of a departure sampled at edge ``t`` are
listed below.

.. table:: Mark path stages

   ==========  ======================  =============  ====================================================
   Edge        Register                Placed         Work
   ==========  ======================  =============  ====================================================
   ``t``       lane input register     west edge      departure sampled
   ``t + 1``   transport register      west band      valid and queue carried toward the copy
   ``t + 2``   copy read               east end of    word ``q[8:3]`` read, class registered
                                       its row
   ``t + 3``   mark register           east edge      byte ``q[2:0]`` selected, ``r < p`` registered as
                                                      ``mark_ce``
   ==========  ======================  =============  ====================================================

The path crosses the long dimension of the block, and the two departure
lanes pass north and south of the sensor keep-out to their copies. Section
11.3 gives its budget.

Each marker has a 31-bit random generator, advanced eight steps a cycle,
and marks when ``r``, the generator's low byte, is below the probability, as
the interface specification states in section 3.6.

8 Clocks, resets and modes
==========================

8.1 Clocks
----------

The block has three clock domains, asynchronous to each other. They are
listed below with the period that the constraints give in functional mode.

.. table:: Clocks

   ==============  ===========  ========  ===============================================
   Clock           Frequency    Period    Contents
   ==============  ===========  ========  ===============================================
   ``clk``         1.0625 GHz   941 ps    lanes, drain, rate engine, probability store,
                                          markers, PFC unit, core side of the transfers
   ``pclk``        100 MHz      10 ns     APB3 slave, working and committed sets
   ``sens_clk``    50 MHz       20 ns     sensor sequencing, codes, ``temp_alarm``
   ==============  ===========  ========  ===============================================

Multi-bit data crosses only while it is held still, under a level request
and acknowledge that pass a ``cnm_sync``. The constraints bound each
crossing with a maximum delay of at most the faster clock's period, ignoring
clock latency, and exclude it from hold checks.

Register groups that load rarely, such as the carry logs, sit
behind ``cnm_clock_gate`` (ICGx1 with its test enable on ``scan_en``). The
enable of each gate includes the synchronized reset of its domain. A reset
therefore reaches gated registers, and no control output stays unknown after
reset.
The macro clock pins are not gated (section 10.1).

8.2 Resets
----------

Each domain has a separate active-low reset pin, taken through
``cnm_reset_sync``, a two-stage ``cnm_sync`` in that domain. Every register
resets synchronously, because no ASAP7 scan flip-flop has an asynchronous
clear. With ``test_mode`` at 1 the synchronized reset follows its pin, so
the tester controls it directly. What a reset of one domain does at the
ports and registers is stated in the interface specification, section 6.4.

A core reset re-initializes the banks and sets the pause hold. Sweep 0 then
reports XOFF for all 512 queues, and the hold keeps them in XOFF until
software sends ``RELEASE``, because the depths restart from 0 while the
traffic manager's queues can still be full.

8.3 Modes
---------

The block is timed in two modes, listed below.

.. table:: Modes

   =========  =============================  ============  ===============  ===================
   Mode       Clocks                         ``scan_en``   ``test_mode``    Sensor ``CLK``
   =========  =============================  ============  ===============  ===================
   ``func``   as in section 8.1              0             0                ``sens_clk``
   ``shift``  all clocks at 10 ns            1             1                gated off
   =========  =============================  ============  ===============  ===================

The sensor's clock passes a clock gate that is closed while ``test_mode`` is
1, so that the analog macro never sees the shift clock. ``temp_alarm`` has
an output delay of half its clock's period in each mode.

8.4 Scan
--------

Full scan is inserted in the layout, and the RTL drives ``scan_out`` low.
The chains are listed below.

.. table:: Scan chains

   ==============  ========  ======================================
   Clock           Chains    Registers
   ==============  ========  ======================================
   ``clk``         14        core registers, lengths balanced
   ``pclk``        1         APB registers
   ``sens_clk``    1         sensor interface registers
   ==============  ========  ======================================

Each chain ends on a plain register and not on the first stage of a
synchronizer. The scan ports have 4 ns input and output budgets at the 10 ns
shift clock.

9 Floorplan
===========

9.1 Outline
-----------

The outline is a rectangle 1.5 times wider than tall, sized for 50%
starting utilization of standard cells, macros and the sensor over the core
(section 11.1). At the current estimate the core is about 192 um wide and
128 um tall. The outline is derived again from the first synthesis and fixed
at RTL freeze.

The macros line the north and south edges. A 128x64 macro is 33.6 um tall
in R0 or MY, so the two macro rows take 67.2 um of the core height and leave
a middle band about 60.8 um tall for logic. ``tvsensor`` is placed at the
core center, at about (96, 64) um.

9.2 Regions
-----------

The regions are listed below, west to east in each row and band, with the
positions that the estimate of section 11.5 gives. The flow derives the
positions again from the synthesized netlist.

.. table:: Regions at the current estimate

   ====================  ===================  =====================================================
   Region                Position (um)        Contents
   ====================  ===================  =====================================================
   Counter rows          x 0 to 95,           counter pairs of arrival 0 and 1 and departure 0
                         both rows            (north), arrival 2 and 3 and departure 1 (south),
                                              each pair around a 15 um lane channel
   State banks           x 95 to 120,         banks 0 and 2 (north) and 1 and 3 (south), each
                         both rows            pair facing across an 8 um channel
   APB gap               x 120 to 170,        ``cnm_apb``, ``cnm_config_sync``
                         north row
   Probability copies    x 184 to 192,        copy 0 (north), copy 1 (south)
                         both rows
   Middle band, west     x 0 to 36            lane input registers, departure transport
                                              registers, ``cnm_drain``
   Middle band, center   x 36 to 156          rate lane 0 north and rate lane 1 south of the
                                              sensor, wrapping around it, ``cnm_sensor_if``
   Middle band, east     x 156 to 192         ``cnm_prob_store``, both markers, ``cnm_pfc``
   ====================  ===================  =====================================================

Each region is sized from the cell count of its units at no more than 60% local
density. The three regions that hold most of the cells are sized as below,
at about 0.2 um2 a cell.

.. table:: Density of the main regions at the plan estimate

   ===================================  ========  ============  ============  ==========
   Region                               Cells     Cell area     Region area   Density
                                                  (um2)         (um2)
   ===================================  ========  ============  ============  ==========
   Six lane channels, 15 x 33.6 um      9,000     1,800         3,024         60%
   Middle band, center, less keep-out   18,000    3,600         6,620         54%
   APB gap, 50 x 33.6 um                5,000     1,000         1,680         60%
   ===================================  ========  ============  ============  ==========

The remaining 3,000 cells share the west and east ends of the middle band,
2,189 um2 each, well below 60%.

The south row has about 60 um free east of its state banks, which the flow
can give to the core side of the configuration transfer if the APB gap
fills. Counter pair A macros are mirrored (MY) and B macros are in R0, so
that the pins of both face the lane channel between them.

9.3 Macros, sensor and pins
---------------------------

Macros are placed flush with the core edge, on the manufacturing grid, in
R0 or MY only, because all their pins are on one long side on M4. The sensor
has a 4 um ring with no cells, and no M1 to M4 signal wire runs over the
sensor or its ring. Its signal pins are on M5 and its supply pins on M6, so
that no wire below M5 is needed there.

The pins sit on the edges below, ordered north to south as the lanes they
feed.

.. table:: Pin sides

   =======  ================================================================
   Edge     Ports
   =======  ================================================================
   West     ``arr_*``, ``dep_*``, with ``clk`` and ``rst_n`` at the middle
   East     ``mark_*``, ``pfc_*``
   North    ``apb_*``, ``pclk``, ``presetn``, ``sens_clk``, ``sens_rst_n``,
            ``temp_alarm``, ``scan_*``, ``test_mode``
   =======  ================================================================

Signal routing uses M1 to M7.

10 Clock tree and power
=======================

10.1 Clock tree
---------------

``clk`` enters at the middle of the west edge and is built as one tree with
bounded skew. The planned global skew is 40 ps and the insertion delay
300 ps at the slow corner. The macros' clock pins hang on the register tree
rather than on a separate tree, and are not gated, because an ICGx1
driving the 25 fF clock pin of a register file gives about 427 ps of slew at
the slow corner against the macro's limit of 227 ps. The tree builder
builds a subtree below each clock gate. ``pclk`` and ``sens_clk`` enter on
the north edge and drive separate small trees.

10.2 Power grid
---------------

The power grid uses the layers below. M7 and lower carry signals, and M8
and M9 are kept for power.

.. table:: Power grid layers

   ==========  ===================================================================
   Layers      Use
   ==========  ===================================================================
   M1, M2      standard-cell rails
   M5, M6      straps, passing directly over the sensor to its M6 supply pins
   M4          macro supply pins, joined to the M5 and M6 straps
   M8, M9      mesh over the block, carrying the block's supply pins on M9
   ==========  ===================================================================

10.3 IR budget and macro power
------------------------------

Static IR drop is held to 3% of the supply on each rail and to 1.5% at the
sensor's supply pins (21 mV and 10.5 mV of the 0.7 V typical supply). The
full 3% belongs to this one level, because the block is flat.

The power analysis counts the figures below for the macros and the sensor.
IR figures that rest on them are estimates.

.. table:: Macro and sensor power

   =========================  =======  ============  ===========
   Macro                      Count    Each (mW)     Total (mW)
   =========================  =======  ============  ===========
   ``fakeregfile_128x64``     16       2.5           40.0
   ``fakeregfile_64x64``      2        1.5           3.0
   ``tvsensor``               1        0.4           0.4
   All                        19                     43.4
   =========================  =======  ============  ===========

Sign-off adds these figures to each macro's Liberty power. The ASAP7
register-file Liberty charges 1.345 pJ on each clock edge, about 5.7 mW for
a bank that is read and written each cycle, so the flow gives sign-off
run-time copies of the two register-file Liberty files under ``build/``
with their internal and leakage power removed. The sensor's Liberty carries
no power.

11 Sizes and margins
====================

11.1 Core size
--------------

For a starting utilization ``U`` and an aspect ratio of 1.5, the core is

.. math::

   H = \sqrt{\frac{A_\mathrm{cells} + A_\mathrm{macros} + A_\mathrm{sensor}}{1.5\,U}},
   \qquad W = 1.5\,H

The current figures are estimates, to be replaced by the first synthesis.

.. table:: Core size at the current estimate

   ======================  =================================================  ============
   Term                    Basis                                              Area (um2)
   ======================  =================================================  ============
   Standard cells          plan estimate                                      7,000
   Macros                  16 x 8.36 x 33.6 + 2 x 8.36 x 28.0                 4,962
   Sensor                  18 x 18                                            324
   Sum                                                                        12,286
   Core at U = 50%                                                            24,573
   ======================  =================================================  ============

This gives ``H`` = 128.0 um and ``W`` = 192.0 um. The flow rounds both to
its placement grid.

11.2 Read-modify-write budget
-----------------------------

A lane must complete one read-modify-write every cycle with no stall. Each
stage has the period less the 28 ps setup uncertainty, 913 ps. The budget
below gives each item of a stage an allowance, with the 5% OCV derate on
the launching register or macro. The macro figures come from the ASAP7
register-file Liberty. That Liberty is typical only, and the budget is an
estimate until a slow-corner macro model exists.

.. table:: Read-modify-write budget at the slow corner (ps)

   ==========================================  =========  =========
   Item                                        Read       Update
                                               stage      stage
   ==========================================  =========  =========
   Macro clock to output, 218 ps + 5%          229
   Register clock to output, with derate                  105
   Collision select in the wrapper             40
   Bank select                                 30
   Forwarding select                           30
   Field select                                           40
   16-bit add with carry out                              300
   Hold at 65,535 on a full log                           40
   Field insert                                           40
   Wire between macro pins and lane channel    40         40
   Register setup                              30
   Macro write setup                                      50
   Total                                       399        615
   Margin against 913 ps                       514        298
   ==========================================  =========  =========

The forwarding compare uses registered queue numbers only and settles
early. The forwarding loop from the update stage back into the update register
replaces the wire and the macro's write setup with a select and a register
setup, and is shorter than the write path.

Done in one stage, the same read-modify-write would need 229 + 40 + 30 + 30
+ 40 + 300 + 40 + 40 + 80 + 50 = 879 ps, which leaves 34 ps for placement
and for a slower macro. The two-stage form keeps 298 ps in its tighter
stage.

11.3 Mark path budget
---------------------

The mark path crosses the core from the west pins to the east pins, 192 um
at 1.5:1. The departure transport registers sit in the west band, so the
stage from the transport register to the copy carries the crossing, about
184 um east and about 30 um north or south into the macro row. The two
departure lanes pass north and south of the 26 um sensor keep-out, and a
straight route from the west band to a copy at the east end of its row stays
clear of it. The distributed RC of 210 um of the kit's average signal wire
(32.3 ohm and 0.173 fF per um) is 123 ps, and with buffers the crossing is
estimated at about 300 ps at the slow corner. The budget of each stage is
listed below.

.. table:: Mark path budget at the slow corner (ps)

   =====================================  ========  ========  ========  ==========================
   Stage                                  Budget    Fixed     Left      Carries
   =====================================  ========  ========  ========  ==========================
   West pin to input register             533       30        503       pin wire at the edge
   Input register to transport register   913       135       778       short wire in the band
   Transport register to copy address     913       155       758       the 210 um crossing
   Copy read to mark register             913       259       654       byte select, compare
   Mark register to east pin              443       105       338       pin wire at the edge
   =====================================  ========  ========  ========  ==========================

The input budget is the period less the 380 ps input delay and the
uncertainty, and the output budget the period less the 470 ps output delay
and the uncertainty. The fixed part is the register's clock to output with
derate (105 ps), the macro's (229 ps), the register setup (30 ps) and the
macro's address setup (50 ps), as each stage has them. The placer may move
a transport register east along the path, which only shortens the crossing
stage.

11.4 Counter width and carry-log depth
--------------------------------------

One ingress pipeline carries 6.4 Tb/s, which is 752.9 bytes a cycle at
1.0625 GHz. Each counter is cleared once a sweep, and each wrap of a
counter takes 65,536 bytes into that one queue, so a lane's wraps in one
interval are bounded by its bytes in that interval. The figures for each
lane count are listed below.

.. table:: Line-rate bytes and carries per lane and interval

   =====  ========  ===============  ==================
   L      Cycles    Bytes at line    Carries at most
                    rate
   =====  ========  ===============  ==================
   1      512       385,506          5
   2      256       192,753          2
   3      171       128,753          1
   =====  ========  ===============  ==================

At the planned two lanes the 193 kB of one sweep is 2.94 times the
counter's range and fills at most two log entries. Eight entries cover the
512-cycle sweep of a single rate lane with three to spare. With 16-bit
counters and eight entries a lane counts up to 589,823 bytes for one queue
in one interval. A lane can lose bytes only when it carries more than that
in one interval, which is 3.1 times line rate at two rate lanes.

11.5 Cell budget
----------------

The plan's estimate of the cells of each unit group at two rate lanes is
listed below. The trial synthesis figures will replace it.

.. table:: Cell budget, plan estimate

   ===========================================  ==========
   Unit group                                   Cells
   ===========================================  ==========
   Six record lanes                             6,000
   Counter bank ports                           3,000
   Two rate lanes                               18,000
   Probability store and markers                2,000
   Configuration and APB                        5,000
   The rest                                     1,000
   Sum before placement                         35,000
   ===========================================  ==========

At about 0.2 um2 a cell this is the 7,000 um2 of section 11.1. Buffers, tap
cells, the clock tree and hold repair are expected to bring the placed count
to about 50,000. ``RATE_LANES`` is then set within 1 to 3 to come nearest
that figure.

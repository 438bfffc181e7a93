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
clocked at ``RATE_LANES`` = 3, the lane count that the trial synthesis
selected. Figures marked run 1a or run 1b come from the record of run 1
(trial synthesis and placement), at two and at three rate lanes.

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
   ``cnm_rate_engine``   ``u_engine``, with rate      state bank selects, depth, PI update,     4 x 128x64
                         lanes ``g_lane[0]`` to       divider, XOFF compare
                         ``g_lane[2]``
   ``cnm_prob_store``    ``u_prob``                   packs and writes probability words        2 x 64x64
   ``cnm_pfc``           ``u_pfc``                    XOFF and XON events, one slot per lane    none
   ``cnm_marker``        ``u_mark0``, ``u_mark1``     transport, random byte, CE mark           none
   ``cnm_apb``           ``u_apb``                    APB3 slave, working registers             none
   ``cnm_config_sync``   ``u_sync``                   committed, staged and active sets,        none
                                                      handshakes, status snapshots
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
   Class set               848     ``Kp``, ``Ki``, ``Dref``, ``xoff``, ``xon`` and ``Fmax`` of the
                                   eight classes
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

3.1 Timing at three rate lanes
------------------------------

At ``L`` = 3 a sweep lasts 171 cycles. Step ``s`` carries queues ``3s``,
``3s + 1`` and ``3s + 2`` in slots 0 to 2. The last step, 170, carries
queues 510 and 511, and its slot 2 is empty. The table below gives the
events of sweep ``n`` relative to its start edge, with ``j`` from 0 to 2.

.. table:: Sweep events at L = 3

   ===================================  ==============================================================
   Edge                                 Event
   ===================================  ==============================================================
   ``Sn - 1``                           first record of interval ``n`` is sampled
   ``Sn``                               lanes read their other bank from here on
   ``Sn + 1``                           last write of interval ``n - 1`` into the drained bank, and
                                        the drain's first read of it
   ``Sn + 1 + 4m + j``                  drain reads word ``3m + j`` of the six drained banks
   ``Sn + 2 + 4m + j``                  drain clears word ``3m + j``
   ``Sn + 4 + s``                       drain registers step ``s``
   ``Sn + 7``                           a staged class set becomes the active set
   ``Sn + 32 + s``                      PFC events of step ``s``
   ``Sn + 32 + floor((8w + 7) / 3)``    probability word ``w`` written into both copies
   ``Sn + 171``                         next sweep starts, lanes swap again
   ===================================  ==============================================================

The step stream has no gaps between sweeps, because step 170 of sweep ``n``
is registered at ``S(n+1) + 3`` and step 0 of the next sweep one edge
later.

3.2 Other lane counts
---------------------

``RATE_LANES`` can be set from 1 to 3 without a change of the interface.
It is 3 in this release, because three lanes come nearest the planned
50,000 cells as placed (section 11.5). The items that change with it are
listed below.

.. table:: Sweep timing by lane count

   ==========================  =============  ==============  ===========================
   Item                        L = 1          L = 2           L = 3
   ==========================  =============  ==============  ===========================
   Sweep length ``N``          512            256             171
   Queues a step               1              2               3, 2 in the last step
   Drain word reads            every 4th      every 2nd       3 in every 4 cycles
                               cycle          cycle
   Probability word write      ``Sn+39+8w``   ``Sn+35+4w``    ``Sn+32+floor((8w+7)/3)``
   State banks of a rate lane  all four       two             all four
   PFC slots                   1              2               3
   ==========================  =============  ==============  ===========================

At two lanes lane 0 takes the even queues and lane 1 the odd ones, so each
rate lane reads two banks in one macro row. At one and three lanes every
rate lane reads all four banks, in both rows. The bank map and the
floorplan of this plan are stated for three lanes.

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

Rate lane ``i`` takes queue ``q = 3s + i`` of step ``s`` and reads and
writes its state in bank ``q[1:0]`` at word ``q[8:2]``. Three consecutive
queues always fall in three different banks, so the three reads of a step
never meet on one bank, and one bank is idle. Each bank takes its read
address from the lane that holds a queue of its number, and each lane
selects its word from the four banks by its registered ``q[1:0]``. The
write-back uses the same selects. Over four steps every lane visits every
bank, lane 0 reading banks 0, 3, 2 and 1 in turn.

The state banks lie in both macro rows, banks 0 and 2 in the north row and
banks 1 and 3 in the south row, directly north and south of the sensor
(section 9). A state read therefore crosses the 58 um middle band from a
macro row to the rate lanes around the sensor. The placed setup slack of
run 1b was +9.2 ps, with the worst path inside the divider, so the read
across the block fits one cycle and the engine has no extra read stage.
That margin rests on the typical-only register-file model and is an
estimate.

The two probability copies are written with the same whole word at the same
edge, once the port's eight classes are known.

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
forwarding path instead (section 5.1). The state banks never meet the case,
because a queue's state is written back a few cycles after it is read and
is read again only in the next sweep. Their wrappers are therefore built
without the write-first register, which saves 65 flip-flops a bank.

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
counts into. The last record of interval ``n - 1`` writes the old bank at
``Sn + 1``. A departure lane's input register also feeds its marker.

The carry log of a bank is emptied at the sweep edge at which the lanes
start counting into that bank again, which is the edge of the drain's last
compare against it.

5.2 Drain
---------

The drain reads a word of the six drained banks each time a step needs a
new word, compares it with the carry logs, clears it and forms the sums. A
step reads the word of its last queue, so word ``3m + j`` is read at
``Sn + 1 + 4m + j`` and cleared one edge later, and every fourth step
(``4m + 3``) reads no word. Steps ``4m + 1`` and ``4m + 2`` take fields from
two words, so the hold stage keeps the word before as well as the word just
read. The stages of step ``s`` are listed below.

.. table:: Drain stages

   ==================  ========  ==========================================================
   Edge                Stage     Work
   ==================  ========  ==========================================================
   ``Sn + s``          read      step registered, with the word address of its last queue
                                 and a read enable when that word is new
   ``Sn + s + 1``      fetch     six drained banks read, address and bank registered for
                                 the clear
   ``Sn + s + 2``      hold      word and the matching carry counts registered, the word
                                 before kept, word cleared in the six banks
   ``Sn + s + 3``      sum       fields of the three queues selected from the two words,
                                 arrival fields added in pairs, departure fields and carry
                                 counts added
   ``Sn + s + 4``      step      arrival pairs joined, carries joined above bit 16, step
                                 registered for the rate engine
   ==================  ========  ==========================================================

The first read of a sweep, at ``Sn + 1``, meets the lanes' last write into
the same bank, and the last clear, of word 127 at ``Sn + 171``, meets the
lanes' first read after the next swap. The wrapper's write-first rule
serves both and leaves a bank clean before it is counted into again. Slot 2
of the last step carries no queue, so its valid is low and its sums are
driven to 0.

6 Rate engine
=============

6.1 Arithmetic
--------------

Each rate lane applies the update of the interface specification, section
3.3, to one queue a cycle. The multiplications ``Kp * e`` and ``Ki * e``
take an 8-bit gain and the 25-bit signed error. The clamps of ``J`` and
``F'`` are applied in the order that the specification gives, because the
first clamp of ``J`` is the anti-windup limit that keeps ``F'`` within 0
and ``Fmax``.

The probability ``p = floor(256 * (A - F') / A)`` is an 8-bit quotient,
since ``A - F'`` is below ``A``. It is formed by a restoring divider that
retires two quotient bits a stage. When ``A`` does not exceed ``F'``, which
includes ``A = 0``, the probability is forced to 0.

The engine takes a queue's class configuration at the one stage that forms
``e`` and carries the gains, ``Fmax`` and the thresholds with the queue from
there. A set that becomes active at a sweep boundary is therefore used for
all queues of that whole sweep.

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
   Time to settle at ``L`` = 3         4.8 us (30 x 171 cycles)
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
   1           ``Sn + 5 + s``       state word read, ``A`` and ``C`` registered
   2           ``Sn + 6 + s``       ``D``, ``J`` and ``X`` registered from the selected bank,
                                    ``A - C``
   3           ``Sn + 7 + s``       ``D'`` with its clamp
   4           ``Sn + 8 + s``       class configuration sampled, ``e``, ``X'`` and the event flag
   5           ``Sn + 9 + s``       ``P = (Kp * e) >>> 8`` and ``I = (Ki * e) >>> 8``
   6           ``Sn + 10 + s``      ``clamp(J + I + P, 0, Fmax)``, the anti-windup bound
   7           ``Sn + 11 + s``      ``J'`` within its 21-bit range, and ``F'``
   8           ``Sn + 12 + s``      state word written back, ``A - F'`` and ``A`` registered
   9 to 12     ``Sn + 13 + s`` to   divider, two quotient bits a stage
               ``Sn + 16 + s``
   13 to 26    ``Sn + 17 + s`` to   delay registers for ``p``, ``X'`` and the event flag
               ``Sn + 30 + s``
   27          ``Sn + 31 + s``      PFC slot input, probability word assembled and registered
   28          ``Sn + 32 + s``      PFC event registered, probability word written when the step
                                    brings the port's class 7
   ==========  ===================  =================================================================

Stage 6 uses ``clamp(J + I, -P, Fmax - P) = clamp(J + I + P, 0, Fmax) - P``,
so ``P`` is taken off again at stage 7. The delay registers carry only 10
bits a lane, and the fixed offset of 28 cycles from the step to its event
costs little area.

The class configuration changes at one edge a sweep. The engine registers
``load_window`` high for one cycle at stage 2 of step 0 (``Sn + 6``), a
staged set becomes the active set at ``Sn + 7``, and step 0 samples it at
``Sn + 8``. The last step of the sweep before samples at ``Sn + 7`` and so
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
   ``t``       lane input register     west band      departure sampled
   ``t + 1``   transport register      on the path    valid and queue carried toward the copy
   ``t + 2``   copy read               east end of    word ``q[8:3]`` read, class registered
                                       its row
   ``t + 3``   mark register           east band      byte ``q[2:0]`` selected, ``r < p`` registered as
                                                      ``mark_ce``
   ==========  ======================  =============  ====================================================

The path crosses the long dimension of the block. The transport register
belongs to the marker, and the timing-driven placer places it along the
crossing. Section 11.3 gives the budget.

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
                                          markers, PFC unit, staged and active class sets
   ``pclk``        100 MHz      10 ns     APB3 slave, working and committed sets
   ``sens_clk``    50 MHz       20 ns     sensor sequencing, codes, active sensor set,
                                          ``temp_alarm``
   ==============  ===========  ========  ===============================================

Multi-bit data crosses only while it is held still, under a level request
and acknowledge that pass a ``cnm_sync``. The constraints bound each
crossing with a maximum delay of at most the faster clock's period, ignoring
clock latency, and exclude it from hold checks.

Register groups that load rarely, such as the carry logs, the
configuration sets and the sensor codes, sit behind ``cnm_clock_gate``
(ICGx1 with its test enable on ``scan_en``). Where a gated register must
take a reset value, the gate's enable includes that reset, so the reset
reaches it and no control output stays unknown after reset. The committed
sets take theirs only when an APB reset overlaps a reset of the receiving
domain (interface 6.4). The staged set and the status data in
transit have no reset, because they are read only under a valid flag that
the reset clears. The macro clock pins are not gated (section 10.1).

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
After the floorplan every flip-flop is replaced by the scan flip-flop of the
same drive and threshold voltage. After global placement the chains are
stitched by location. The registers of each clock are sorted west to east
and cut into that clock's chains, and each chain runs in a snake over an
even number of columns about 12 um wide, so that it starts and ends at the
north edge beside its pins. The last register of a chain is a plain one,
never a synchronizer stage. The chains of run 1b are listed below.

.. table:: Scan chains in run 1b

   ==============  ========  ==========  ============================================
   Clock           Chains    Length      Registers
   ==============  ========  ==========  ============================================
   ``clk``         0 to 13   670 or 671  core registers, in strips west to east
   ``pclk``        14        1,879       APB registers and the committed sets
   ``sens_clk``    15        155         sensor interface and sensor side of the
                                         transfers
   ==============  ========  ==========  ============================================

All 11,416 registers are in a chain, 36 of them synchronizer stages. The
``pclk`` chain sets the shift time, 1,879 cycles a load at 10 ns. The scan
ports have 4 ns input and output budgets at the 10 ns shift clock.
``make check_floorplan`` checks the chain count, clocks, ends and balance
on the placed design, and ``make scan_check`` shifts a pattern through
every chain of the netlist.

8.5 Configuration transfer
--------------------------

Each domain's configuration passes through the sets listed below. Software
writes the working registers, and a command copies them into the committed
set and starts a transfer, as the interface specification states in
section 6.

.. table:: Configuration sets

   ===========  ==============  ======================  ===================================================
   Set          Clock           Unit                    Contents
   ===========  ==============  ======================  ===================================================
   Working      ``pclk``        ``cnm_apb``             class registers, ``SENSOR_CTRL`` and
                                                        ``ALARM_THRESHOLD`` as written
   Committed    ``pclk``        ``cnm_config_sync``     class set and sensor set of the last command
   Staged       ``clk``         ``cnm_config_sync``     class set captured from the handshake, waiting
                                                        for its sweep
   Active       ``clk``,        ``cnm_config_sync``     class set in use by the rate engine, sensor set in
                ``sens_clk``                            use by ``cnm_sensor_if``
   ===========  ==============  ======================  ===================================================

The core receiver captures the committed class set into the staged set on a
rising request. The staged set becomes active at ``Sn + 7`` of the first
sweep whose start edge ``Sn`` is at or after the capture (section 6.4), so a
commit never reaches a sweep that has already begun. A newer set replaces a
staged set whose sweep has not started. From the sweep start to the load
window the receiver holds a transfer off, under
``staged_valid && (staged_due || sweep_start)``. ``sweep_start`` is high in
the cycle after ``sweep_count`` changes at ``Sn``, so a staged set blocks
captures at edges ``Sn + 1`` to ``Sn + 7``, and no capture meets the sweep
start. A command waits at most 9 ``pclk`` periods for the core and 21 for
the sensor, whose receiver runs at 50 MHz (interface 6.2). The sensor
receiver loads its active set directly. The committed sets survive an APB
reset alone. The reset withdraws a request that the receiver has not yet
captured, and the APB side sends the committed sets again after an APB
reset and after a reset of the receiving domain.

The release of a ``RELEASE`` travels with the class set as ``release_held``.
The command sets it, and it is cleared only while ``pclk`` sees the core
not ready, so every transfer up to the next core reset carries it, and a
transfer that an APB reset withdraws cannot lose it. Only a core reset sets
the pause hold, so a release that arrives again changes nothing. The bit
changes only at a command, with the sender idle, or with the core's
receiver in reset, so it is held still under a request as the committed set
is.

Status returns to ``pclk`` in two ways. ``CORE_READY``, ``SENSOR_READY``,
``PAUSE_HOLD`` and ``ALARM`` pass ``cnm_sync`` stages as flags.
``SWEEP_COUNT`` and the sensor codes pass ``cnm_status_link`` as snapshots,
sent whenever the value changes and again after a reset of the source
domain. The snapshot receivers have no reset, so an APB reset neither drops
nor repeats a snapshot in flight, and snapshots are captured during an APB
reset as well. The sensor codes are cleared in ``pclk`` while the sensor
domain is seen in reset.

The ``pclk`` side also reads each domain's reset state, to tell a reset that
overlaps an APB reset and return the committed set. The core's reset state
is held for 16 ``clk`` periods after the core reset, longer than one ``pclk``
period at 941 and at 800 ps, so ``pclk`` sees every core reset that takes
hold.

9 Floorplan
===========

9.1 Outline
-----------

The core is a rectangle exactly 1.5 times wider than tall, sized for 50%
starting utilization of standard cells, macros and the sensor (section
11.1). The floorplan stage derives it from the synthesized netlist, and for
the netlist of run 1b it gives a core of 187.92 x 125.28 um at 50.4%. The
die adds a margin of 2.16 um on every side, so it is 192.24 x 129.60 um and
1.483 times wider than tall. The aspect of the die misses the
specification's 1.5 and is listed as an open item, because the outline is
fixed (the slot's die area is frozen, and the block and the grade share
it).

The RTL is frozen from commit 51ebc68 on, and the outline with it. The
frozen outline is listed below. The floorplan stage keeps it and only
reports the outline that a later netlist would give. After the freeze an
RTL change needs a reason from a report, a review or a failing test. One
such change has been made: the core receiver of ``cnm_config_sync`` is held
in reset until the core leaves initialization, for fault C3 of the review
table, found by a probe and shown by the failing ``core_reset`` case.

.. table:: Frozen outline

   ============  ===================  ==========  ======
   Item          Width x height (um)  Area (um2)  Aspect
   ============  ===================  ==========  ======
   Die           192.24 x 129.60      24,914.3    1.483
   Core          187.92 x 125.28      23,542.6    1.500
   ============  ===================  ==========  ======

Positions in this plan are die coordinates, in which the core starts at
(2.16, 2.16) um.

The macros line the north and south edges. A 128x64 macro is 33.6 um tall,
so the two macro rows take 67.2 um of the core height and leave a middle
band 58.08 um tall for logic, from y = 35.76 to 93.84 um. ``tvsensor`` is
placed at the core center, with its lower left corner at (87.26, 55.81) um.

9.2 Regions
-----------

The floorplan stage sizes the regions below from the cell area of their
units, and the placement stage reports the fill of each. The regions are
not fences. The timing-driven placer spreads the cells to 55% density, so
that repair and the clock tree, which add about a tenth of the area, leave
every region under 60%. The sizes are those for the netlist of run 1b, and
the fill is cell area over the area left to cells after placement in run
1b.

.. table:: Regions at RATE_LANES = 3

   ======================  ===================  ================  ==============================================  ============
   Region                  x (um)               y (um)            Contents                                        Fill, run 1b
   ======================  ===================  ================  ==============================================  ============
   North macro row         2.16 to 190.08       93.84 to 127.44   counter pairs of arrival 0, arrival 1 and       40.0%
                                                                  departure 0, state banks 0 and 2, APB gap,
                                                                  probability copy 0
   South macro row         2.16 to 190.08       2.16 to 35.76     counter pairs of arrival 2, arrival 3 and       37.2%
                                                                  departure 1, state banks 1 and 3, free
                                                                  stretch, probability copy 1
   Lane channels           10.80 wide, from     both rows         bank ports and write-first registers of the     36.1% to
                           10.52, 38.04 and                       lane whose pair faces across the channel        43.4%
                           65.56
   State channels          93.46 to 98.65       both rows         state bank ports                                8.8% and
                                                                                                                  11.8%
   APB gap                 107.01 to 181.72     93.84 to 127.44   ``cnm_apb``, ``cnm_config_sync``                43.4%
   Band west               2.16 to 88.13        35.76 to 93.84    lane registers and carry logs, ``cnm_drain``,   45.5%
                                                                  ``cnm_sweep_ctrl``
   Band center             88.13 to 179.28      35.76 to 93.84    sensor and ring, the three rate lanes around    53.7%
                                                                  them, ``cnm_sensor_if``
   Band east               179.28 to 190.08     35.76 to 93.84    ``cnm_prob_store``, markers, ``cnm_pfc``        34.0%
   Sensor keep-out         83.26 to 109.26      51.81 to 77.81    ``tvsensor`` and its 4 um ring, no cells        none
   ======================  ===================  ================  ==============================================  ============

A channel is sized to hold the logic at the pins of the two macros facing
across it, and room for five hold buffers on each driven macro input, at no
more than 60%. That asks for 8.21 um between counter banks, and the three
pairs share the width west of the state banks at 10.80 um each. The state
channel needs 5.18 um. The middle band is split so that its west, center
and east regions are equally full, about 54% with the sensor's keep-out
counted as used, and the east band keeps its least width of 10.80 um. The
fullest region in run 1b was the center band at 53.7%, and the densest
10 um window was 56.2%.

9.3 Macros and sensor
---------------------

The macros are placed in the order below, west to east in each row. Every
macro has its pins on its west side in R0, on M4, so the A bank of each pair
and the west state bank are mirrored (MY) to face their partner across the
channel. The probability copies keep R0 and face the middle band.

.. table:: Macro rows

   ===========================================  ===========  ===========
   Macros, north row and south row              Orientation  x (um)
   ===========================================  ===========  ===========
   A banks of arrival 0 and arrival 2           MY           2.16
   B banks of arrival 0 and arrival 2           R0           21.32
   A banks of arrival 1 and arrival 3           MY           29.68
   B banks of arrival 1 and arrival 3           R0           48.84
   A banks of departure 0 and departure 1       MY           57.20
   B banks of departure 0 and departure 1       R0           76.36
   State banks 0 and 1                          MY           85.10
   State banks 2 and 3                          R0           98.65
   Probability copies 0 and 1                   R0           181.72
   ===========================================  ===========  ===========

The macros are flush with the core edge, on the manufacturing grid, and
fixed. The router reaches a macro pin only where it lies on an M4 track and
no M5 track crosses its column. Each macro therefore moves by less than one
track pitch, inwards until its pins are on the M4 tracks and towards its
pins until they lie midway between two M5 tracks. The north copy, 28 um
tall, ends 0.032 um below the core edge. ``make check_floorplan`` checks the
order, orientation, edges and pin tracks of both rows.

``tvsensor`` is placed in R0 and fixed before the other macros. The rows
are cut around it with the full 4 um ring, a hard placement blockage covers
the sensor and ring (26 x 26 um), and routing obstructions cover the same
box on M1 to M4. Its signal pins are on M5 and its supply pins on M6, so
no wire below M5 is needed there. Tap cells are placed every 25 um, with a
halo of 1.08 by 0.54 um around the macros.

9.4 Pins
--------

The pins sit on the stretches listed below. Each lane's valid, queue and
byte pins are grouped in that order, and lanes are ordered north to south
as the macro rows they feed. Positions run from the die's south or west
corner.

.. table:: Pin stretches

   =======  =======  =========================================================  =====================
   Edge     Layer    Ports                                                      Stretch (um)
   =======  =======  =========================================================  =====================
   West     M4       arrival 0, arrival 1 and departure 0, north to south       67.3 to 127.6
   West     M4       ``clk``, ``rst_n``                                         62.8 to 66.8
   West     M4       departure 1, arrival 3 and arrival 2, north to south       2.0 to 62.3
   East     M4       ``mark_*``, ``pfc_*``                                      52.8 to 76.8
   North    M5       ``pclk``, ``presetn``, ``apb_*``, scan chain 14            107.0 to 181.7
   North    M5       ``sens_clk``, ``sens_rst_n``, ``temp_alarm``,              89.5 to 102.6
                     ``scan_en``, ``test_mode``, scan chain 15
   North    M5       scan chains 0 to 13, in and out side by side, west to      13.45 each, from 2.0
                     east
   =======  =======  =========================================================  =====================

The south edge has no pins. Pins keep 2 um from the corners and at least
two tracks apart. Signal routing uses M1 to M7.

10 Clock tree and power
=======================

10.1 Clock tree
---------------

``clk`` enters at the middle of the west edge, and ``pclk`` and
``sens_clk`` on the north edge. The tree builder builds one tree for each
clock, and a subtree below each clock gate, from BUFx12f buffers (LVT) with
a bounded skew of 20 ps. That is half of the planned 40 ps of global skew,
which leaves the rest to routing and to the register files' own buffers.
The planned insertion delay is 300 ps at the slow corner.

The register files' clock pins are not gated, because an ICGx1 driving the
25 fF clock pin of a register file gives about 427 ps of slew at the slow
corner against the macro's limit of 227 ps. They leave the clock net before
the tree is built, since the tree builder would otherwise give them a tree
of their own that arrives far from the registers. Each register file then
gets a BUFx12f leaf buffer of its own beside its clock pins, driven from
the net that feeds the nearest leaf buffer of ``clk`` registers, so it is
clocked at the registers' level. Hung directly on a register leaf, a pair
of register files loaded it with 100 fF and was clocked 70 ps after the
registers.

Clock wires are estimated on M5 (19 ohm/um, where the platform's default
prices them at 51 ohm/um) and routed on M4 to M7. Tree nets above the
leaves take double spacing on M4 to M7 to keep crosstalk off the trunk, and
leaf nets keep the default rule, because they reach down into crowded rows.

After the tree the constraints are read again, so that the port budgets
count from the mean clock arrival, and the shift mode joins. Each mode and
corner is timed as a scene with a mode of its own, and the fast scenes read
the constraints first. The register that the port budgets count from is
then the one nearest the mean arrival at FF, as in sign-off, which times
one corner in each session. Setup is then repaired at SS and hold at FF, in
both modes, with the margins of section 11.6. ``make check_clock`` measures
the global skew and insertion delay of ``clk`` on the final layout at SS and
FF.

10.2 Power grid
---------------

The power grid uses the layers below. The core grid starts with VDD, and
each M5 and M6 period holds a VDD and a VSS strap side by side. Offsets give
the center of the first strap from the core's lower or west edge. M7 and
lower carry signals as well, and M8 and M9 are kept for power.

.. table:: Power grid

   =========  ==========  =========  ===========  =========  ==========  ===================================================
   Layer      Direction   Width      Spacing      Pitch      Offset      Use
              of straps   (um)       (um)         (um)       (um)
   =========  ==========  =========  ===========  =========  ==========  ===================================================
   M1, M2     rows        0.018                                          standard-cell rails
   M5         vertical    0.120      0.072        5.4        0.300       core straps, passing over the sensor
   M5         vertical    0.120      0.072        1.35       0.675       over each register file, joining its M4 supply
                                                                         bars to M6
   M6         horizontal  0.288      0.096        5.4        0.657       core straps, stopping at the sensor's edge
   M7         vertical    0.544      4.856        10.8       2.0         under the M9 straps of their net, passing over
                                                                         the sensor
   M8         horizontal  1.6        3.8          10.8       2.0         mesh
   M9         vertical    1.6        3.8          10.8       2.0         mesh, carrying the block's supply pins
   =========  ==========  =========  ===========  =========  ==========  ===================================================

The rails join M5 through a via stack. Above M5 each layer joins only the
next one up, because a stacked via leaves M6 and M7 pads the size of the
crossing, which break the maximum width of M6 and the V7 enclosure. The
via arrays above M5 are given cut pitches of 0.078 um (V6 and V7) and
0.114 um (V8), because the default arrays stand closer than the rule deck
allows. The core M5 and M7 straps meet the sensor's M6 supply stripes from
below and above.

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

The terms are listed below for the netlist of run 1b, beside the plan's
estimate at two rate lanes.

.. table:: Core size

   ======================  ===========================================  ============  ============
   Term                    Basis                                        Run 1b        Plan
                                                                        (um2)         estimate
                                                                                      (um2)
   ======================  ===========================================  ============  ============
   Standard cells          synthesized netlist, 44,283 cells            6,589.8       7,000
   Macros                  16 x 8.36 x 33.6 + 2 x 8.36 x 28.0           4,962.5       4,962
   Sensor                  18 x 18                                      324.0         324
   Sum                                                                  11,876.3      12,286
   Core at U = 50%                                                      23,752.6      24,573
   ======================  ===========================================  ============  ============

This gives ``H`` = 125.84 um. The flow rounds ``H`` to a multiple of
2.16 um, where the 0.27 um rows meet the 0.048 um M4 tracks, so that banks
flush with either edge have their pins on track. That gives 125.28 um and
``W`` = 187.92 um, a whole number of 0.432 um columns, and the utilization
rises to 50.4%. The die adds 2.16 um on each side. The synthesized cells
average 0.15 um2 against the 0.2 um2 of the estimate, so the core came out
smaller than the estimate's 192 x 128 um although the count is 27% higher.

11.2 Read-modify-write budget
-----------------------------

A lane must complete one read-modify-write every cycle with no stall. Each
stage has the period less the 28 ps setup uncertainty, 913 ps. The budget
below gives each item of a stage an allowance, with the 5% OCV derate on a
launching register and the constraints' 10% derate on a launching macro,
whose Liberty is typical only. The macro figures come from the ASAP7
register-file Liberty, and the budget is an estimate until a slow-corner
macro model exists.

.. table:: Read-modify-write budget at the slow corner (ps)

   ==========================================  =========  =========
   Item                                        Read       Update
                                               stage      stage
   ==========================================  =========  =========
   Macro clock to output, 218 ps + 10%         240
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
   Total                                       410        615
   Margin against 913 ps                       503        298
   ==========================================  =========  =========

The forwarding compare uses registered queue numbers only and settles
early. The forwarding loop from the update stage back into the update
register replaces the wire and the macro's write setup with a select and a
register setup, and is shorter than the write path.

Done in one stage, the same read-modify-write would need 240 + 40 + 30 + 30
+ 40 + 300 + 40 + 40 + 80 + 50 = 890 ps, which leaves 23 ps for placement
and for a slower macro. The two-stage form keeps 298 ps in its tighter
stage.

11.3 Mark path budget
---------------------

The mark path crosses the core from the west pins to the east pins, 187.92
um at 1.5:1. The departure pins sit near the middle of the west edge, and
each copy at the east end of its macro row, so the crossing is about 180 um
east and about 30 um north or south into the row. The wire passes north or
south of the sensor keep-out, or over it on M5 to M7, since only M1 to M4
are blocked there. The distributed RC of 210 um of the kit's average signal
wire (32.3 ohm and 0.173 fF per um) is 123 ps, and with buffers the
crossing is estimated at about 300 ps at the slow corner. The budget of
each stage is listed below.

.. table:: Mark path budget at the slow corner (ps)

   =====================================  ========  ========  ========  ==========================
   Stage                                  Budget    Fixed     Left      Carries
   =====================================  ========  ========  ========  ==========================
   West pin to input register             533       30        503       pin wire at the edge
   Input register to transport register   913       135       778       first part of the crossing
   Transport register to copy address     913       155       758       rest of the crossing
   Copy read to mark register             913       270       643       byte select, compare
   Mark register to east pin              443       105       338       pin wire at the edge
   =====================================  ========  ========  ========  ==========================

The input budget is the period less the 380 ps input delay and the
uncertainty, and the output budget the period less the 470 ps output delay
and the uncertainty. The fixed part is the register's clock to output with
derate (105 ps), the macro's (240 ps), the register setup (30 ps) and the
macro's address setup (50 ps), as each stage has them. Either of the two
middle stages has room for the whole crossing.

11.4 Counter width and carry-log depth
--------------------------------------

One ingress pipeline carries 6.4 Tb/s, which is 752.9 bytes a cycle at
1.0625 GHz. Each counter is cleared once a sweep, and each wrap of a
counter takes 65,536 bytes into that one queue, so a lane's wraps in one
interval are bounded by its bytes in that interval. A lane can run ahead of
line rate by one largest record, 16,383 bytes, because a record is counted
whole in the cycle in which it is sampled. The figures for each lane count
are listed below.

.. table:: Line-rate bytes and carries per lane and interval

   =====  ========  ===============  ===============  ==================
   L      Cycles    Bytes at line    With one         Carries at most
                    rate             largest record
   =====  ========  ===============  ===============  ==================
   1      512       385,506          401,889          6
   2      256       192,753          209,136          3
   3      171       128,753          145,136          2
   =====  ========  ===============  ===============  ==================

At three lanes the 129 kB of one sweep is 1.96 times the counter's range
and fills at most two log entries. Eight entries cover the 512-cycle sweep
of a single rate lane with two to spare. With 16-bit counters and eight
entries a lane counts up to 589,823 bytes for one queue in one interval. A
lane can lose bytes only when it carries more than that in one interval,
which is 4.6 times line rate at three rate lanes.

11.5 Cell budget
----------------

The cells of each unit group are listed below from the trial synthesis at
three rate lanes (run 1b), beside the plan's estimate at two. The unit
figures come from a second synthesis that keeps the units apart, so their
sum exceeds the count of the whole netlist.

.. table:: Cells by unit group

   ===========================================  ==============  ===================
   Unit group                                   Run 1b          Plan estimate
                                                (L = 3)         (L = 2)
   ===========================================  ==============  ===================
   Six record lanes and their bank ports        13,578          9,000
   Drain                                        5,802           part of the rest
   Rate engine                                  16,025          18,000
   Probability store and markers                1,455           2,000
   PFC unit                                     169             part of the rest
   APB slave and configuration transfer         8,453           5,000
   Sensor interface                             198             part of the rest
   Sweep control, reset synchronizers, top      297             part of the rest
   The rest                                                     1,000
   Sum of the units                             45,977          35,000
   Whole netlist                                44,283
   Standard cells as placed                     47,578          about 50,000
   ===========================================  ==============  ===================

The lanes are larger than estimated because each counter bank's wrapper
keeps a write-first register and each lane keeps two carry logs. The drain
holds two words for each of the six lanes at three rate lanes, and the
configuration transfer holds the committed, staged and active class sets
(section 8.5). At two rate lanes the placed count was 37,113 (run 1a). The
clock tree and hold repair add an estimated 1,500 to 3,000 cells to the
47,578 of run 1b, so three lanes end near the planned 50,000 and two lanes
near 40,000. ``RATE_LANES`` is therefore 3.

11.6 Hold margins
-----------------

Hold is repaired at three stages, each on its own estimate of the wires.
The margin that each repair keeps at FF is listed below.

.. table:: Hold margins of the repairs

   =============  ======================  ===========  ================================================
   Stage          Wires                   Margin (ps)  Reason
   =============  ======================  ===========  ================================================
   Clock tree     placement estimate      10           change to routed and extracted wires
   Global route   global-route estimate   misses only  the tree stage's margin stands, and padding
                                                       every narrow end took 944 buffers for one end
                                                       under 5 ps
   ECO            extracted               5            rerouting of the nets that the repair touches
   =============  ======================  ===========  ================================================

An end at a register-file input keeps 5 ps more at every stage. The register
files have a typical view only, and its hold requirement of 50 ps serves
every corner. The 10% derate of the constraints reaches the macro's delays
but not its timing checks, so the repair scales the requirement by the same
10%. Paths launched by a register file keep no extra margin. Their clock to
output is 218 ps typical and 196 ps with the early derate, and they hold
about 198 ps at FF. The kit's own flip-flops switch in 0.71 of their typical
delay at FF (33.3 against 47.2 ps for ``SDFHx1``), and the same ratio would
take about 40 ps of that.

12 The 1,250 MHz grade
======================

The grade ``krosnova_cnm_1250`` is the block of release 1.1 with ``clk`` at
800 ps at SS. Its function, ports, pin order, outline, register files,
sensor, modes and every other limit are those of ``krosnova_cnm``, to the
cycle. ``RATE_LANES`` stays 3, so a sweep is 171 cycles, and the PFC
events at ``Sn + 32 + s``, the probability writes at ``Wn(w)`` and the marks
at ``t + 3`` keep their edges. The grade is a full layout from retimed RTL
on the outline, floorplan, macro placement, power grid and clock tree of
release 1.0.

Release 1.2 is the grade as sections 12.1 to 12.4 describe it. Release 1.4
recovers its area in the same slot and takes the rate lane back to release
1.0's stages with the divider at one quotient bit a stage (section 12.5).
Release 1.6 is release 1.4 with the configuration transfer and status
snapshots of section 8.5, and release 1.8 is release 1.6 with the release
hold described there.

12.1 Timing budget at 800 ps
----------------------------

The budget below comes from the final layout of release 1.0 (run 6, which
run 9 rebuilt unchanged) timed at SS with its own parasitics and the
grade's constraints (run 10). Release 1.1 (run 8) changed only the alarm
path, whose slack is counted against the sensor clock. Each setup class is
a register or macro pin with its bits and lanes counted together.

.. table:: Setup classes at SS, release 1.0 layout

   =====================================================  ===========  ===========  =========
   Class                                                  941 ps       800 ps       Endpoints
                                                          (run 6)      (run 10)     failing
   =====================================================  ===========  ===========  =========
   Rate lane products ``Kp * e``, ``Ki * e`` (stage 5)    +29.5        -111.5       128
   Rate lane divider, two quotient bits a stage           +35.9        -105.1       210
   Rate lane clamp of ``J + I + P`` (stage 6)             +36.3        -104.7       54
   Rate lane ``F'`` and ``J'`` (stage 7)                  +45.7        -95.3        54
   Rate lane error and event flag (stage 4)               +53.3        -87.7        40
   Rate lane ``A - F'``, ``D'`` and ``A - C``             +86.2        -54.8        18
   Drain step sums (``arr_low``, ``dep_low``, carries)    +53.3        -87.7        115
   Counter bank write-first data                          +65.8        -75.2        536
   Counter and state bank write data and address          +87.4        -53.6        137
   Counter lane carry logs, update word, clock gates      +108.3       -32.7        48
   Sweep counter, probability write, mark enable          +106.7       -34.3        11
   Probability copy read into the mark register           +240.7       about +100   0
   West inputs, 380 ps budget                             +284.6       about +144   0
   East outputs, 470 ps budget                            +237.8       +96.8        0
   =====================================================  ===========  ===========  =========

The figures at 941 ps are those at 800 ps plus 141 ps, because the layout,
clock tree and parasitics are the same. Every class of the rate lane, the
drain and the counter banks misses at 800 ps, by up to 111.5 ps, so the
grade first retimes the rate lane (section 12.2). The drain and the counter
banks are synthesized and sized for 941 ps in release 1.0. A register ahead
of a counter bank's write would move the swap edge: a record sampled at
``Sn - 2`` would then be written after the drain has read and cleared its
word at ``Sn + 1`` and ``Sn + 2``. Their classes are therefore given first
to synthesis and sizing at 800 ps, which may use the faster flavours up to
the specification's 35% SLVT share (release 1.0 used 3.8%), and a change of
their own is made only if the grade's first placement still shows them
short.
The clock tree of release 1.0 has 25.5 ps of skew and 256.8 ps of insertion
at SS, and skew within 5% of the period (40 ps) needs no change to it.

12.2 Rate lane pipeline
-----------------------

The rate lane pays for its new stages from its delay line, which lies
between the divider and the result stage. Each stage added ahead of the
delay line takes one delay register out of it, so the result stage (26) and
every event edge stay where they are. No stage of the grade chains two
carry-propagate adds, and the class configuration is still sampled at
stage 4.

.. table:: Rate lane stages of the grade

   ==========  ===================  =================================================================
   Stage       Edge                 Work
   ==========  ===================  =================================================================
   0 to 3      ``Sn + 4 + s`` to    as release 1.0 (section 6.4)
               ``Sn + 7 + s``
   4           ``Sn + 8 + s``       class configuration, refresh flag and pause hold sampled into
                                    registers
   5           ``Sn + 9 + s``       ``e``, ``X'`` and the event flag
   6           ``Sn + 10 + s``      partial products of ``Kp * e`` and ``Ki * e``
   7           ``Sn + 11 + s``      ``P = (Kp * e) >>> 8`` and ``I = (Ki * e) >>> 8`` completed
   8           ``Sn + 12 + s``      ``clamp(J + I + P, 0, Fmax)`` with both bounds compared beside
                                    the add, ``F'`` at either integral limit, and the integral
                                    limits offset by ``P``
   9           ``Sn + 13 + s``      ``J'`` within its 21-bit range and ``F'``, compared beside
                                    ``J + I`` and selected
   10          ``Sn + 14 + s``      state word written back, ``A - F'`` and ``A`` registered
   11 to 18    ``Sn + 15 + s`` to   divider, one quotient bit a stage
               ``Sn + 22 + s``
   19 to 26    ``Sn + 23 + s`` to   eight delay registers for ``p``, ``X'`` and the event flag
               ``Sn + 30 + s``
   27, 28      ``Sn + 31 + s``,     as release 1.0
               ``Sn + 32 + s``
   ==========  ===================  =================================================================

Release 1.0's stage 4 selects the class configuration and computes ``e``,
``X'`` and the event flag from it in one cycle (87.7 ps short at 800 ps). The
grade registers the selected configuration at the same edge and computes
from it one stage later, so a new class set and ``RELEASE`` still take
effect at step 0 of the sweep that uses them.

The package constant ``RATE_WRITE_STAGE`` (9 in the grade, 7 in release
1.0) is the stage whose registers hold the new state word, which the bank
takes at the next edge. The lane derives from it its write enable and the
divider's input stage (``RATE_WRITE_STAGE + 1``), and the engine derives
the state write address, so the two can't disagree. The delay line is the
result stage less the divider's input stage and the divider's depth,
26 - 10 - 8 = 8 registers, and an assertion fails if it is shorter than
one or if the lane's stages disagree with the constant.

Every event edge is kept, for these reasons.

- The class configuration, the refresh flag and the pause hold are sampled
  at ``Sn + 8 + s`` as before, so a new class set and ``RELEASE`` take
  effect at the same step (section 6.4).
- The result stage is unchanged at 26, since the split of stage 4 (one),
  the products (one) and the divider (four) come out of the delay line,
  and 14 registers less 6 leaves 8. The bounds beside the adds cost no
  stage. The PFC events
  therefore still leave at ``Sn + 32 + s`` and probability word ``w`` is
  written at ``Wn(w)``.
- A queue's state word is read at stage 1 and written at stage 10, nine
  edges later, and is next read 171 edges after the first read. The last
  steps of a sweep write after the next sweep has begun, which is harmless
  because only the gap from read to write (9) has to stay below the sweep
  (171). A read and a write of one word never meet, and the deeper update
  needs no forwarding.
- The event flag, ``X'`` and the probability travel with the step through
  every added stage, so the step that made them is the step whose result
  leaves at stage 26.
- The marker reads the probability copies, whose write edges are those of
  release 1.0, so a mark still leaves at ``t + 3``.

12.3 Size and utilization
-------------------------

The outline is the slot's and stays fixed, so the grade's start utilization
follows from its cells. Every new stage boundary in the lane carries all
values of the step, so the retiming adds more flip-flops than its new terms
alone. The grade's first synthesis (run 12) is set beside release 1.1's RTL
synthesized at the same period (run 11) and release 1.0 below.

.. table:: Grade size from its first synthesis

   =====================================  ============  ============  ============
   Figure                                 Release 1.0   1.1 RTL at    Grade
                                          (run 6)       800 ps        (run 12)
                                                        (run 11)
   =====================================  ============  ============  ============
   Cells after synthesis                  44,505        45,102        48,418
   Flip-flops                             11,416        11,416        13,235
   Standard cell area (um2)               6,569.8       6,701.0       7,359.5
   Start utilization                      50.36%        50.9%         53.72%
   =====================================  ============  ============  ============

The retiming adds 1,819 flip-flops, about 606 a lane, and 658.5 um2 of cells
over the same RTL without it. In release 1.2 the start utilization of
53.72% stood beside the specification's 50% with the fixed outline as its
reason. Release 1.4 starts at 50.04% (section 12.5), and ``make
check_utilization`` holds the grade to 50% within one point, as release
1.0.

The floorplan derives the middle band's regions from the cells of each
unit, with equal fill in the west, center and east regions, so the band
boundaries move with the netlist. In the grade the center region widens by
8.2 um to the west. The placer spreads cells to 55%, and no region passed it
at the grade's first placement (run 12).

.. table:: Region fill at placement

   ==================  ==============  ==============
   Region              Run 11          Run 12
   ==================  ==============  ==============
   Band west           46.8%           50.1%
   Band center         53.8%           54.6%
   Band east           36.3%           47.0%
   Bus gap             43.6%           50.5%
   North macro row     40.4%           46.4%
   South macro row     38.5%           45.8%
   Densest 10 um       57.3%           58.6%
   ==================  ==============  ==============

12.4 Constraints
----------------

The grade's constraints are those of release 1.1 with ``clk`` at 800 ps. The
reset bound from ``rst_n`` and the bounds of the crossings from ``clk`` to
``pclk`` and from ``pclk`` to ``clk`` are written as the ``clk`` period
variable, so they are 800 ps in the grade. ``make report_exceptions`` fails on
a bound longer than the faster clock's period. Every other exception is
checked again against the retimed pipeline.

12.5 Area recovery
------------------

Release 1.2 starts at 53.72% of the slot's core against the specification's
50%, so the grade's area is recovered in its RTL and synthesis for release
1.4, on the same outline, pins, register files, sensor and clock period.
One point of start utilization is 235 um2 of cells (core 23,542.6 um2,
register files and sensor 5,286.5 um2), so 49% to 51% asks for 6,250 to
6,720 um2, 640 um2 to 1,110 um2 less than release 1.2.

The inventory below sets the grade's synthesized netlist (run 27, commit
a0743b8) beside release 1.0's and beside release 1.1's RTL synthesized at
800 ps (run 34, ``make area_inventory``, which also writes the tables by
unit and by lane register).

.. table:: Standard cells after synthesis

   ============================  ===========  ============  ===========
   Figure                        Release 1.0  1.1 RTL at    Release 1.2
                                              800 ps
   ============================  ===========  ============  ===========
   Cells                         44,486       45,083        48,399
   Cell area (um2)               6,569.8      6,701.0       7,359.5
   Flip-flops                    11,416       11,416        13,235
   Flip-flop area (um2)          3,329.4      3,329.9       3,860.4
   Inverters (um2)               470.1        461.1         491.0
   LVT and SLVT cells (um2)      829.7        1,327.7       1,113.9
   Cells above x2 drive (um2)    31.7         43.5          39.6
   Start utilization             50.36%       50.92%        53.72%
   ============================  ===========  ============  ===========

Every unit but the rate engine has the same flip-flops in all three,
apart from two that the grade's fix of fault F1 takes out of the status
link. The engine holds 3,190 flip-flops in release 1.0 and 5,011 in
release 1.2, and its cell area grows by 689.6 um2. The drain grows by 57.0
um2 of logic from sizing at 800 ps (76.9 um2 with release 1.1's RTL). The faster flavours have the footprint of RVT, so
they cost no area. The table below counts the rate lanes' flip-flops by
stage, three lanes together.

.. table:: Rate lane flip-flops by stage, three lanes

   ===========================  ===========  ===========
   Stage                        Release 1.0  Release 1.2
   ===========================  ===========  ===========
   1 to 3                       606          606
   4                            384          528
   5                            411          384
   6                            327          585
   7                            261          411
   8                            141          579
   9                            0            261
   10                           0            141
   Divider, remainder, divisor  396          924
   Divider, quotient, flags     96           180
   Delay line                   420          240
   Valid flags                  21           27
   ===========================  ===========  ===========

The area goes to these places.

- Stage 4 of the grade registers the selected class set (dref, both XOFF
  levels, Kp, Ki, Fmax, refresh and hold, 106 bits a lane) and carries every
  value of the step one more edge. Release 1.1's RTL synthesized at 800 ps
  met this stage with 30 ps to spare at placement (run 11), so the split
  buys nothing that synthesis at 800 ps doesn't give.
- Stages 6 and 7 carry four partial products of 29 bits instead of two
  terms of 25, beside the whole step. The low four bits of each low
  partial never reach a term. Release 1.1's products missed by 2.1 ps at
  placement with ideal clocks (run 11).
- Stage 8 carries both integral limits offset by ``P`` (2 x 26 bits) and
  the limit rates (2 x 18 bits) so that stage 9 compares and selects only.
  Release 1.1's ``F'`` missed by 1.0 ps at placement (run 11).
- The divider takes one quotient bit a stage. Each in-flight step holds
  its own remainder and divisor (44 bits a stage), and the divisor copies
  belong to other steps than the lane's carried arrival rates, so no two
  registers hold one value. Two bits a stage missed by 51.0 ps (run 11),
  so the divider stays as it is. The delay line after it carries 10 bits a
  stage, the narrowest point of the lane, so the edges that the shorter
  update frees go to the delay line.
- 2,915 flip-flops load through an enable multiplexer. The largest groups
  share one enable: the drain's held words and carries (864 bits, loaded
  with ``drain_we``) and the write-first words of the 14 counter and
  probability register files (64 bits each, loaded on a collision).
- Every flip-flop of the library has only an inverted output, and the
  registers keep their polarity for the equivalence proofs, so about one
  inverter stands behind each flip-flop (491 um2). No change is proposed
  there.
- Valid flags, refresh and hold are registered alike in all three lanes
  (33 flip-flops). They are kept, since sharing them saves about 11 um2.
- The lane's widths are those of the state word's fields and of the step
  sums (section 6.4). None is narrowed here.

Synthesis trials on these sources (run 33) gave the changes below. Each
RTL change keeps every register that stays, every event edge and the
class set's sampling edge ``Sn + 8 + s``, and the last row is a
synthesis setting.

.. table:: Proposed changes, each on top of the row above (run 33)

   ==========================================  ===========  ==========  ===========
   Change                                      Flip-flops   Cell area   Start
                                                            (um2)       utilization
   ==========================================  ===========  ==========  ===========
   Release 1.2                                 13,235       7,359.5     53.72%
   A. Class set used at stage 4                12,725       7,221.2     53.13%
   B. Products in one stage                    12,158       6,914.2     51.82%
   C. Limit rates beside the range test         11,906       6,825.8     51.45%
      at stage 7
   D. Clock gates for the drain's held words   11,906       6,585.1     50.43%
      and the write-first words
   E. Synthesis at high effort                 11,906       6,494.3     50.04%
   ==========================================  ===========  ==========  ===========

After A, B and C the lane is release 1.1's lane with the divider at one
quotient bit a stage. The state word is then written from stage 7 as in
release 1.0, ``RATE_WRITE_STAGE`` is 7, the divider takes stages 9 to 16
and the delay line holds 26 - 8 - 8 = 10 registers. A gate of D holds its
registers still in the cycles in which their enable was low, with
``scan_en`` as its test enable as for every gate of release 1.0, so the
chains still shift through them. Clock gates inferred by synthesis across
the whole design saved 190 um2 on release 1.2's RTL (run 33), but put 596
gates of four to seven flip-flops each into the tree with their test enable
tied low, which would cut the scan chains, so they are not used.

The risks of these changes are timing at 800 ps in the stages that lose
their split (products and ``F'``, both within 2.1 ps at placement in run
11), the enable timing of the new gates, and hold on the gated branches.
They are judged at the grade's placement against the target of 5% of the
period, and the function is held to release 1.3's RTL by trace under
every bench run at 800 and 941 ps.

A change stands if the placed slack at SS with ideal clocks, scan, gates,
OCV and uncertainty is no worse than -40 ps and the routed layout then
meets setup at SS and hold at FF in sign-off. Otherwise B is withdrawn
first, since its products carry the least margin, and C second.

The first placement of release 1.4 (run 35) missed by 26.8 ps, on the top
bits of the products of stage 5 alone, with one ``fmax_s4`` bit at -10.4
ps and one numerator bit at -2.8 ps. The repair after the tree met setup
at +13.2 ps, and sign-off gave +24.3 ps at SS and +11.1 ps hold at FF in
both modes (run 38), so every change stands. Release 1.4 starts at 50.04%
and reaches 54.73% after placement. The table below gives the region fill
at placement beside release 1.2's.

.. table:: Region fill at placement, releases 1.2 and 1.4

   ==================  ==============  ==============
   Region              Run 12          Run 35
   ==================  ==============  ==============
   Band west           50.1%           45.1%
   Band center         54.6%           52.2%
   Band east           47.0%           31.4%
   Bus gap             50.5%           44.1%
   North macro row     46.4%           40.5%
   South macro row     45.8%           38.0%
   Densest 10 um       58.6%           56.4%
   ==================  ==============  ==============

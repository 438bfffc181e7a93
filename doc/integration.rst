.. ==========================================================================
.. integration.rst
.. Krosnova-CNM notes for chip integration
.. ==========================================================================

=================================
Krosnova-CNM integration notes
=================================

Krosnova-CNM is delivered as one hardened block, ``krosnova_cnm``, for each
of the four egress pipelines. This note lists what the chip needs to place,
connect, clock and bring up the block. Ports and registers are specified in
the Krosnova-CNM interface specification, and sizes, floorplan and clocking
in the Krosnova-CNM design plan.

1 Views
=======

``make handoff`` writes every view from the routed database into
``build/krosnova_cnm/handoff`` and stops if one is missing. The files are
listed below.

.. table:: Hand-off files

   ==================================  ==========================================================
   File                                Contents
   ==================================  ==========================================================
   ``krosnova_cnm.gds``                layout of the block with the kit's cells, the register
                                       files and the sensor as black boxes
   ``krosnova_cnm.lef``                abstract: outline, pins, obstructions and supply pins
                                       (section 2)
   ``krosnova_cnm.pins``               pin order: pin, edge, layer and centre in um, the west
                                       and east edges north to south, the north edge west to
                                       east
   ``krosnova_cnm.v``                  final netlist with scan
   ``krosnova_cnm_func_ss.sdc``,       stand-alone constraints of the functional mode, one file
   ``_func_tt.sdc``, ``_func_ff.sdc``  a corner (section 3)
   ``krosnova_cnm_shift_ss.sdc``,      stand-alone constraints of the scan shift mode, one file
   ``_shift_tt.sdc``,                  a corner
   ``_shift_ff.sdc``
   ``krosnova_cnm_ss.lib``,            timing model of the block, one file a corner (section 4)
   ``_tt.lib``, ``_ff.lib``
   ``model.sdc``                       constraints from which the timing models are written
   ``krosnova_cnm_ss.spef``,           parasitics of the final layout, one file a corner, each
   ``_tt.spef``, ``_ff.spef``          extracted with that corner's model of the extraction rules
   ``tvsensor.lef``,                   sensor abstract, Liberty at SS, TT and FF, and its
   ``tvsensor_ss.lib``,                behavioural model and package
   ``tvsensor_tt.lib``,
   ``tvsensor_ff.lib``,
   ``tvsensor_model.sv``,
   ``tvsensor_pkg.sv``
   ==================================  ==========================================================

Release 1.1 is written by ``make eco1_handoff`` from the ECO layout into
``build/krosnova_cnm/eco1/handoff``. It holds the same files, with the
functional constraints of release 1.1, and a timing model of the scan
shift mode besides (section 4), which are listed below.

.. table:: Files added in release 1.1

   ==================================  ==========================================================
   File                                Contents
   ==================================  ==========================================================
   ``krosnova_cnm_shift_ss.lib``,      timing model of the block in shift mode, one file a
   ``_shift_tt.lib``,                  corner
   ``_shift_ff.lib``
   ``model_shift.sdc``                 constraints from which the shift models are written
   ==================================  ==========================================================

The abstract and the pin order of release 1.1 equal those of 1.0 exactly,
past the comment line that names the writer (``make check_eco1_handoff``,
run 8). A chip that has placed release 1.0 therefore keeps its placement,
pins and grid, and replaces only the GDS, the netlist, the SPEF files, the
timing models and the constraints.

The kit's extraction rules hold one model, so the three SPEF files carry
equal parasitics. They are extracted as sign-off extracts the block, and
equal its parasitics.

The sensor views are written from the analog team's description in the
requirements (an 18 x 18 um black box, 50 MHz reference clock, 2 ns setup
of ``EN`` and ``SEL``, ``CODE`` and ``VALID`` 5 ns after the clock, 0.4 mW
from the core supply). The figures of that description that each view holds
are listed below.

.. table:: Sensor views and the figures they hold

   ======================  ======================================================
   View                    Figures of the description
   ======================  ======================================================
   ``tvsensor.lef``        18 x 18 um outline, signal pins on M5, ``VDD`` and
                           ``VSS`` on M6, obstructions M1 to M4
   ``tvsensor_ss.lib``,    2 ns setup of ``EN`` and ``SEL`` to ``CLK``, ``CODE``
   ``_tt.lib``,            and ``VALID`` 5 ns after ``CLK``, the same at every
   ``_ff.lib``             corner; no power, because the sign-off adds 0.4 mW
   ``tvsensor_model.sv``,  conversion of 16 ``CLK`` periods, ``VALID`` for one
   ``tvsensor_pkg.sv``     period with the new ``CODE``
   ======================  ======================================================

The description gives one set of figures, so the three Liberty files differ
only in name. The register-file views are
those of the ASAP7 platform, whose Liberty is typical only, so every timing
figure through a register file is an estimate.

2 Placement and pins
====================

The abstract gives the chip the die, a rectangle of 192.24 x 129.60 um,
1.483 times wider than tall. It holds a core of 187.92 x 125.28 um (1.500)
with a margin of 2.16 um on every side. The aspect of the die misses the
specification's 1.5 and is listed as an open item, because the outline is
fixed (the slot's die area is frozen, and the block and the grade share
it).

The ingress pipelines and the traffic manager connect on the west edge, the
egress pipeline on the east edge, and APB, the sensor clock, the alarm and
scan on the north edge. The south edge has no pins. The pins on each edge
are listed below.

.. table:: Pins by edge

   ======  =====  =====  =====================================================
   Edge    Pins   Layer  Ports
   ======  =====  =====  =====================================================
   west    146    M4     ``arr_*``, ``dep_*``, ``clk``, ``rst_n``
   north   120    M5     ``apb_*``, ``pclk``, ``presetn``, ``sens_clk``,
                         ``sens_rst_n``, ``temp_alarm``, ``scan_*``,
                         ``test_mode``
   east    37     M4     ``mark_*``, ``pfc_*``
   ======  =====  =====  =====================================================

The abstract obstructs M1 to M7 over the whole outline, so the chip's
signals must not cross the block below M8. M8 carries the block's
horizontal supply straps, which the abstract lists as obstructions. The
vertical M9 straps, 1.6 um wide at a pitch of 10.8 um, are the supply pins:
18 for ``VDD``, centred at x = 4.16 + 10.8 k um, and 17 for ``VSS``,
centred at x = 9.56 + 10.8 k um. The chip's M9 mesh joins them where its
straps lie on them, and the chip draws nothing else on M8 and M9 over the
block. The kit's LEF has no antenna rules, so the abstract has no antenna
figures. ``make check_abstract`` compares the abstract with the floorplan
and the pin order.

3 Constraints
=============

The six SDC files stand alone and source no file. Each holds, in ps and fF,
the clocks with their uncertainty, the derates, the case analysis of its
mode, the driving cell of every input and the load of every output, the
port budgets and the exceptions, and it propagates the clocks. They are
written from the block's constraints on the routed layout, one file for
each mode and corner.

The port budgets count from the mean clock arrival at the block's
registers, and each file names the clock pin of the register nearest that
mean with ``-reference_pin``. The register differs by corner, as the mean
does, so a file serves its own corner only. The mean arrival of each clock,
with the budgets' ``BUFx4_ASAP7_75t_R`` driver on the clock port, is listed
below for the layout of run 6, the closure run (record ``closure``).

.. table:: Mean clock arrival at the registers (ps)

   ==========  ======  ======  ======
   Clock       SS      TT      FF
   ==========  ======  ======  ======
   clk         239.9   180.9   148.1
   pclk        178.3   128.0   100.7
   sens_clk    137.4   98.7    77.4
   ==========  ======  ======  ======

OpenSTA takes the reference register's latency on the side of the data,
late for setup and early for hold. A timer that takes it on the other side
finds about 23 ps less slack at the east outputs. Timed with OpenSTA on the
routed block and the hand-off parasitics, each file gives the sign-off's
worst slack of every port group at its corner (``make
check_handoff_sdc``).

The functional files of release 1.1 have no false path to ``scan_out``.
Each scan output is gated by ``scan_en``, which the case analysis holds at 0
in ``func``, so no path reaches it there.

In shift mode ``scan_en`` and ``test_mode`` are held at 1. The kit's clock
gates pass the clock under a condition on ``ENA`` and ``SE`` that OpenSTA
reads as false once ``SE`` is constant, and the registers behind a gate
then lose their clock. Sign-off and the hand-off checks time the block with
run-time copies of the sequential Liberty without that condition
(``scripts/liberty_clock_gate_arcs.tcl``), and the chip must do the same to
time the block in shift mode.

4 Timing model
==============

Each Liberty model is written with its corner alone loaded, from
``model.sdc`` and that corner's SPEF. ``model.sdc`` is the functional
constraint file with its port budgets counted from the clock edge at the
port, and with no driving cell on the clock ports, whose delay would
otherwise enter every arc (about 6 to 26 ps here). A model holds setup and
hold tables of every input, clock-to-output tables of every output, the
pulse width and period limits of each clock, and the earliest and latest
register or macro of each clock tree as ``min_clock_tree_path`` and
``max_clock_tree_path``, without derates.

The setup and hold tables include the block's derates (5%, and 10% on the
register files). The clock-to-output tables do not, so the chip applies its
usual cell-delay derates of 0.95 early and 1.05 late to the instance. These
reach the delay arcs and leave the checks alone. Timed so, in a top of its
own with the block's budgets, drivers and loads, each model gives the flat
block's worst slack of every port group within 0.6 ps at its corner, and
its clock tree figures within 1.0 ps (``make check_handoff_models``). The
APB address inputs are the exception, where the model has up to 4.7 ps
less setup slack and, at single ports, up to 25.0 ps less hold slack than
the flat block. The model follows the layout tool's timer there, whose
delays of some complex gates differ from those of the sign-off's.

The models leave out the block's reset bounds (``set_max_delay
-ignore_clock_latency`` from ``rst_n``, ``presetn`` and ``sens_rst_n``).
Their reset arcs count the capture clock's latency, which gives ``rst_n``
about 200 ps more room than the block's own bound of 941 ps to the first
synchronizer stage. The chip must therefore hold its reset paths into the
block to the bounds of the block's constraints.

The chip balances each clock to the block's mean arrival in the table of
section 3. The clock tree figures of the models, without derates and from
an ideal edge at the port, are listed below.

.. table:: Clock insertion from an ideal edge, without derates (ps)

   ==========  ======  ===============  ===============  ===================
   Clock       Corner  Earliest (min)   Latest (max)     Register mean, flat
   ==========  ======  ===============  ===============  ===================
   clk         SS      217.6            256.5            229.8
   clk         TT      163.3            193.8            174.4
   clk         FF      131.7            159.2            143.5
   pclk        SS      145.9            168.3            155.8
   pclk        TT      107.5            123.5            114.6
   pclk        FF      86.1             99.8             91.7
   sens_clk    SS      104.6            118.3            112.0
   sens_clk    TT      77.9             90.0             83.8
   sens_clk    FF      62.8             74.0             67.7
   ==========  ======  ===============  ===============  ===================

The latest ``clk`` sink is the clock pin of a register file of the rate
engine. The figures are those of run 6.

The shift-mode models of release 1.1 are written in the same way from
``model_shift.sdc``, the shift constraints with budgets from the clock edge
at the port and no driving cell on the clock ports. Every clock runs at
10 ns, and ``scan_en`` and ``test_mode`` are held at 1, so the models have
no arcs from these two pins. They add the setup and hold tables of
``scan_in`` and the clock-to-output tables of ``scan_out`` to those of the
functional ports. Each model holds the cell ``krosnova_cnm`` in a library
of its own, named after its file (``krosnova_cnm_shift_ss`` beside
``krosnova_cnm_ss``), so the chip's netlist is the same in both modes. The
chip reads the functional libraries in its functional timing modes and the
shift libraries in its shift modes, never both in one mode, and holds
``scan_en`` and ``test_mode`` of the block at 1 in shift mode. The clock
gates inside the block are already accounted for in the model, which was
written with the run-time libraries of section 3. Like the functional
models, the shift models leave out the reset bounds, which the chip takes
from the shift constraints.

On the 1.0 layout, each shift model gave the flat block's worst slack of
every port group within 0.6 ps at its corner, the scan ports included, and
its clock tree figures within 1.0 ps. The APB address inputs differ as in
the functional models (record ``eco1_handoff``).

5 Clocks and resets
===================

The three clocks are asynchronous to each other and may start in any order.
``clk`` enters at the middle of the west edge. The port budgets count from
the mean clock arrival at the block's registers, so the chip must balance
``clk`` to that arrival (section 3).

Each reset may be asserted and released alone. At power-up all three resets
must be held low together for at least 8 periods of ``sens_clk`` (160 ns)
with all three clocks running, because the committed configuration sets
return to their reset values only when ``presetn`` and the receiving
domain's reset pin are low together for that long. A shorter overlap may
leave them unchanged, and an APB reset that takes hold just after a core
reset ends can also return the committed class set (interface
specification, section 6.4).

6 Bring-up sequence
===================

After power-up every queue is paused, because the pause hold is set. The
software sequence is:

1. Wait for ``STATUS.CORE_READY`` and ``STATUS.SENSOR_READY``.
2. Write the class registers and write ``COMMIT_CORE``.
3. Write ``SENSOR_CTRL`` and ``ALARM_THRESHOLD`` and write ``COMMIT_SENSOR``.
4. Once the traffic manager's queues are known to be empty, write
   ``RELEASE``. XON is then sent for every queue below its XON threshold.

After a core reset alone the block pauses every queue again and the same
``RELEASE`` step is needed. The committed sets are reloaded by the block
itself. ``RELEASE`` must be written only once ``CORE_READY`` reads 1 after
the reset: one accepted in the three ``pclk`` periods before ``CORE_READY``
falls is dropped by the core, and ``PAUSE_HOLD`` then still reads 1.

7 Power
=======

The supply pins ``VDD`` and ``VSS`` are on M9 straps across the block. The
block's own static IR drop is measured from those pins with the supplies
ideal there, and the chip grid's drop to the pins adds to it. The 3% limit
per rail and the 1.5% limit at the sensor's supply pins therefore cover the
two levels together. The block's figures are listed below.

.. table:: Measured block figures, run 6 (record ``closure``)

   ====================================  ====================  ===========================
   Figure                                Value                 Source
   ====================================  ====================  ===========================
   Static IR drop, ``VDD``               0.93% (6.49 mV)       sign-off ``ir``, TT, 0.70 V
   Static IR drop, ``VSS``               0.87% (6.10 mV)       sign-off ``ir``
   IR drop at the sensor pins, ``VDD``   0.083% (0.58 mV)      ``make check_sensor_ir``
   IR drop at the sensor pins, ``VSS``   0.036% (0.25 mV)      ``make check_sensor_ir``
   Cells in the sensor's 4 um ring       0                     ``make check_sensor_ring``
   M1 to M4 signal shapes over the ring  0                     ``make check_sensor_ring``
   Power at TT on the workload           67.0 mW               sign-off ``power``
   of which register files and sensor    43.6 mW               stated macro power
   of which clock network                4.7 mW                sign-off ``power``
   ``clk`` insertion, SS                 231.4 to 256.8 ps     ``make check_clock``
   ``clk`` insertion, FF                 137.7 to 158.3 ps     ``make check_clock``
   ====================================  ====================  ===========================

The block's share of the 3% is taken as 1% on each rail, which leaves 2% to
the chip grid from the bumps to the block's M9 pins. Near the sensor, at
the block's centre, the chip grid's drop must stay under 1.4% on each rail,
so that the sum at the sensor's pins stays under 1.5%.

The IR and power figures rest on the register-file and sensor power stated
in the requirements, 2.5 mW for each 128x64 file, 1.5 mW for each 64x64
file and 0.4 mW for the sensor, and are estimates. The clock insertion
figures are those of the flow's clock report, from the ``clk`` port to the
register and macro clock pins with extracted parasitics. The chip balances
``clk`` to the mean arrival of section 3.

8 Test
======

In shift mode (``test_mode`` and ``scan_en`` at 1) every clock runs at
10 ns and the 16 chains shift from ``scan_in`` to ``scan_out``: chains 0 to
13 on ``clk``, chain 14 on ``pclk`` and chain 15 on ``sens_clk``. The scan
flip-flops have an inverting output, so a chain inverts its pattern when it
holds an odd number of flip-flops. The resets follow their pins in test
mode, and the sensor's clock is stopped.

In release 1.1 each ``scan_out`` is the last register of its chain gated by
``scan_en``, and reads 0 while ``scan_en`` is 0. ``scan_en`` is a static pin
and is timed in neither mode. From ``scan_en`` to the scan outputs the
delay is 582.5 to 972.8 ps at SS on the ECO layout (``make
eco1_scan_enable``, run 8), so the tester must wait at least 1 ns after
raising ``scan_en`` before it samples the first unload bit.

A pattern can leave the alarm register at 1. With the hysteresis of release
1.1 it then stays set until a channel 0 code below ``ALARM_THRESHOLD - 64``
is stored, or for good at a threshold of 64 or less. The chip must
therefore reset the sensor domain (``sens_rst_n``) after test mode, as it
resets the other domains.

9 The 1,250 MHz grade
=====================

The grade ``krosnova_cnm_1250`` takes the slot of release 1.1 in a chip
whose switch core runs at 1.25 GHz. ``make grade_handoff`` writes its views
from its final layout into ``build/krosnova_cnm_1250/handoff``: the files of
release 1.1 (section 1), with the functional and shift-mode timing models of
each corner, under the same file names. The cell keeps the name
``krosnova_cnm``, and each library is named after its file, as in release
1.1. Every timing model is written in a session of its own
with its corner alone loaded, so a fast-corner model holds no slow-corner
delay.

The grade's sign-off run is at commit a0743b8 (run 23, record ``grade``,
section 14), with ``SIGNOFF PASS``. Its figures below are those of run 18, which run 23 gave
again from a clean build, with the same layout.

The abstract and the pin order equal those of release 1.0 exactly, past the
comment line that names the writer (``make grade_frozen_checks``,
runs 18 and 23). A chip that has placed release 1.1 therefore keeps its
placement, pins and supply grid, and replaces only the GDS, the netlist, the
SPEF files, the timing models and the constraints. What else changes for
integration is listed below.

- ``clk`` runs at 800 ps. The port budgets stay as they are in absolute
  terms (380 ps west, 470 ps east, 4.5 ns APB), with the same uncertainty
  and derates. The bound on ``rst_n`` to the first stage of its
  synchronizer is 800 ps in the grade's constraints, against 941 ps in
  release 1.1, and the chip holds its reset path into the block to it. The
  bounds of the block's internal crossings between ``clk`` and ``pclk``
  follow the period in the same way.
- The chip balances each clock to the grade's own mean arrival, listed
  below. ``clk`` arrives 4.7 ps later than in release 1.0 at SS.
- ``STATUS.CORE_READY`` lags the core by at most three ``pclk`` periods in
  every case (interface specification, section 8). Software that waits for
  ``CORE_READY`` needs no change.
- The figures of the bring-up sequence (section 6), the resets (section 5)
  and the test mode (section 8) are those of release 1.1.

.. table:: Grade: mean clock arrival at the registers (ps), run 18

   ==========  ======  ======  ======
   Clock       SS      TT      FF
   ==========  ======  ======  ======
   clk         244.6   182.8   148.7
   pclk        179.2   128.3   100.5
   sens_clk    140.5   101.0   79.9
   ==========  ======  ======  ======

The grade's timing models are written as those of release 1.1 (section 4),
from ``model.sdc`` and ``model_shift.sdc`` with the grade's constraints.
Timed in a top of their own with the block's budgets, drivers and loads,
they give the flat block's worst slack of every port group within 0.62 ps
at each corner in both modes, and their clock tree figures within 0.09 ps
(``make grade_check_handoff``, run 18). The APB address inputs are again
the exception: up to 6.0 ps less setup slack and, at single ports, up to
26.9 ps less hold slack than the flat block, on the pessimistic side. The
clock tree figures of the models, without derates and from an ideal edge
at the port, are listed below.

.. table:: Grade: clock insertion from an ideal edge, without derates (ps), run 18

   ==========  ======  ===============  ===============  ===================
   Clock       Corner  Earliest (min)   Latest (max)     Register mean, flat
   ==========  ======  ===============  ===============  ===================
   clk         SS      222.6            265.4            234.5
   clk         TT      166.8            198.7            176.2
   clk         FF      134.4            162.5            144.1
   pclk        SS      142.5            164.3            153.0
   pclk        TT      105.7            120.7            112.8
   pclk        FF      84.6             99.0             90.3
   sens_clk    SS      109.8            125.1            117.9
   sens_clk    TT      81.3             93.0             87.6
   sens_clk    FF      65.4             76.9             70.9
   ==========  ======  ===============  ===============  ===================

The latest ``clk`` sink is the clock pin of a register file of the arrival
counters.

.. table:: Grade: measured block figures, run 18 (record ``grade``)

   ====================================  ====================  ===========================
   Figure                                Value                 Source
   ====================================  ====================  ===========================
   Setup slack, ``func``, SS             +28.3 ps at 800 ps    sign-off ``slack``
   Hold slack, FF                        +3.5 ps (``shift``),  sign-off ``slack``
                                         +5.0 ps (``func``)
   Static IR drop, ``VDD``               0.81% (5.67 mV)       sign-off ``ir``, TT, 0.70 V
   Static IR drop, ``VSS``               0.88% (6.16 mV)       sign-off ``ir``
   IR drop at the sensor pins, ``VDD``   0.087% (0.61 mV)      ``make check_sensor_ir``
   IR drop at the sensor pins, ``VSS``   0.038% (0.26 mV)      ``make check_sensor_ir``
   Cells in the sensor's 4 um ring       0                     ``make check_sensor_ring``
   Power at TT on the workload           76.4 mW               sign-off ``power``
   of which register files and sensor    43.6 mW               stated macro power
   of which clock network                6.7 mW                sign-off ``power``
   ``clk`` skew and insertion, SS        29.4 ps, 266.3 ps     ``make check_clock``
   ``clk`` skew and insertion, FF        20.4 ps, 161.6 ps     ``make check_clock``
   ====================================  ====================  ===========================

Hold at FF is thinner than in release 1.1 (+8.4 ps). The worst hold paths
run from the input ports, ``scan_in`` in shift mode and ``arr_bytes`` in
``func`` (record ``grade``), so their margin rests on
the budgets' driving cell and on the chip's clock balance to the mean
arrival above; the chip's own timing should confirm them first.

The scan outputs are gated by ``scan_en`` as in release 1.1. From
``scan_en`` to the scan outputs the delay is 299.8 to 1,327.7 ps at SS on
the grade's layout (``make grade_scan_enable_delay``, run 18), against
582.5 to 972.8 ps in release 1.1; the longest are those of chains 0 and
1. The tester must therefore wait at least 1.4 ns after raising
``scan_en`` before it samples the first unload bit. The shift
mode, chains and clocks are those of section 8, with 13,235 scan
flip-flops in the 16 chains.

9.1 Release 1.4
---------------

Release 1.4 of the grade (record ``grade_area``) keeps the ports, pin
order, outline, abstract, register files, sensor, constraints and function
of release 1.2, on a new layout from a smaller netlist. Its abstract and
pin order equal release 1.0's, and so 1.2's (``make grade_frozen_checks``,
run 38). A chip that has placed release 1.2 or 1.1 therefore keeps its
placement, pins and supply grid, and replaces the GDS, the netlist, the
SPEF files, the timing models and the constraints. The figures of this
section above are those of release 1.2, and the table below gives release
1.4's where they differ.

.. table:: Release 1.4: block figures, run 38

   ====================================  ====================  ===========================
   Figure                                Value                 Source
   ====================================  ====================  ===========================
   Setup slack, ``func``, SS             +24.3 ps at 800 ps    sign-off ``slack``
   Hold slack, FF, both modes            +11.1 ps              sign-off ``slack``
   Static IR drop, ``VDD``, ``VSS``      1.22%, 1.21%          sign-off ``ir``, TT, 0.70 V
   IR drop at the sensor pins            0.087%, 0.038%        ``make check_sensor_ir``
   Power at TT on the workload           69.7 mW               sign-off ``power``
   of which clock network                5.2 mW                sign-off ``power``
   ``clk`` skew and insertion, SS        29.0 ps, 273.2 ps     ``make check_clock``
   ``clk`` skew and insertion, FF        21.2 ps, 165.1 ps     ``make check_clock``
   Scan flip-flops in the 16 chains      11,906                ``make scan_check``
   ``scan_en`` to ``scan_out``, SS       500.5 to 1,249.7 ps   ``make scan_enable_delay``
   ====================================  ====================  ===========================

The timing models of release 1.4 give the flat block's worst slack of
every port group within 0.49 ps at each corner in both modes, and the
clock tree figures within 0.09 ps (``make grade_check_handoff``, 48 and
60 rows, run 38). The APB address inputs are again pessimistic at single
ports, by up to 14.6 ps of hold slack at SS. The clock insertion of the
models, without derates and from an ideal edge at the port, is listed
below. Against release 1.2's models, ``clk`` arrives up to 4.1 ps later at
SS and ``pclk``'s latest sink 9.8 ps later, so a chip that was balanced to
release 1.2 balances again to these figures (report
``grade_area_models_against_12``). The mean arrivals with derates of the
table above were not tabulated again for release 1.4.

.. table:: Release 1.4: clock insertion from an ideal edge, without derates (ps), run 38

   ==========  ======  ===============  ===============  ===================
   Clock       Corner  Earliest (min)   Latest (max)     Register mean, flat
   ==========  ======  ===============  ===============  ===================
   clk         SS      226.6            268.2            238.3
   clk         TT      168.6            201.1            179.0
   clk         FF      135.8            163.9            146.1
   pclk        SS      141.5            174.1            156.2
   pclk        TT      106.9            128.4            115.2
   pclk        FF      85.3             102.8            92.3
   sens_clk    SS      112.4            130.4            120.9
   sens_clk    TT      82.4             98.3             89.7
   sens_clk    FF      66.1             83.0             72.4
   ==========  ======  ===============  ===============  ===================

The tester's wait after raising ``scan_en`` of 1.4 ns covers release 1.4
too.

10 Release 1.3
==============

Release 1.3 is release 1.1 with ``CORE_READY`` taken from its synchronized
flag alone (interface specification, section 9), made as a metal-only
change on 1.1's routed layout. Every cell of 1.1, fill and decap included,
keeps its master, place and orientation, and one input pin of one gate
moves from one net to another.

The masks that change are those of the layers below, from the comparison
of 1.3's GDS with 1.1's (``make compare_masks``, run 26). Every base layer,
from the wells to ``V0``, and ``M1`` and ``V5`` to ``M9`` are unchanged.

.. table:: Layers that differ from release 1.1

   =======  ========  ====================
   Layer    GDS       Area differing um2
   =======  ========  ====================
   V1       21/0      0.0006
   M2       20/0      0.0639
   V2       25/0      0.0029
   M3       30/0      0.0813
   V3       35/0      0.0017
   M4       40/0      0.4203
   V4       45/0      0.0012
   M5       50/0      0.0126
   =======  ========  ====================

A chip that has placed release 1.1 keeps its placement, pins, supply grid
and abstract, which equal 1.1's exactly (``make check_eco2_handoff``), and
replaces the GDS, the netlist, the SPEF files, the timing models and the
constraints. The timing models of 1.3 equal 1.1's within 0.02 ps at every
port group and clock in both modes (``make eco2_models_against_eco1``,
run 26), so the chip's timing at the block's ports does not move. Inside
the block, hold at FF is +6.1 ps against 1.1's +8.4 ps, on the scan path
from the snapshot bit's register, whose net the change shortened. Software
that waits for ``CORE_READY`` needs no change.

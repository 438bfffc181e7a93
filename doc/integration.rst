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

The kit's extraction rules hold one model, so the three SPEF files carry
equal parasitics. They are extracted as sign-off extracts the block, and
equal its parasitics.

The sensor views are written from the analog team's description in the
requirements (50 MHz reference clock, 2 ns setup of EN and SEL, CODE and
VALID 5 ns after the clock, 0.4 mW from the core supply). They carry no
power, because the sign-off adds the 0.4 mW. The register-file views are
those of the ASAP7 platform, whose Liberty is typical only, so every timing
figure through a register file is an estimate.

2 Placement and pins
====================

The block is a rectangle of 192.24 x 129.6 um, 1.5 times wider than tall.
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
below.

.. table:: Mean clock arrival at the registers (ps)

   ==========  ======  ======  ======
   Clock       SS      TT      FF
   ==========  ======  ======  ======
   clk         234.7   175.8   143.5
   pclk        178.3   127.9   100.5
   sens_clk    146.1   105.3   83.0
   ==========  ======  ======  ======

OpenSTA takes the reference register's latency on the side of the data,
late for setup and early for hold. A timer that takes it on the other side
finds about 23 ps less slack at the east outputs. Timed with OpenSTA on the
routed block and the hand-off parasitics, each file gives the sign-off's
worst slack of every port group at its corner (``make
check_handoff_sdc``).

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
its clock tree figures within 0.2 ps (``make check_handoff_models``). The
APB address inputs are the exception, where the model has up to 4.3 ps
less setup slack and, at single ports, up to 16.6 ps less hold slack than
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
   clk         SS      206.1            252.2            222.7
   clk         TT      155.1            191.8            168.2
   clk         FF      126.5            158.9            138.2
   pclk        SS      144.6            169.7            154.6
   pclk        TT      107.0            124.5            114.0
   pclk        FF      85.3             99.3             91.2
   sens_clk    SS      116.5            130.3            123.9
   sens_clk    TT      85.9             98.1             92.1
   sens_clk    FF      68.7             80.5             74.1
   ==========  ======  ===============  ===============  ===================

The latest ``clk`` sink is the clock pin of a register file of the rate
engine, about 12 ps after the latest register at SS.

5 Clocks and resets
===================

The three clocks are asynchronous to each other and may start in any order.
``clk`` enters at the middle of the west edge. The port budgets count from
the mean clock arrival at the block's registers, so the chip must balance
``clk`` to that arrival (section 3).

Each reset may be asserted and released alone. At power-up all three resets
must be held low together for at least 8 periods of ``sens_clk`` (160 ns)
with all three clocks running, because the committed configuration sets
return to their reset values only while the APB side and the receiving
domain are in reset at the same time.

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
block's own static IR drop is measured from those pins and is part of the
chip's 3% budget per rail, so the chip grid above must stay within what is
left. The figures rest on the register-file and sensor power stated in the
requirements, 2.5 mW for each 128x64 file, 1.5 mW for each 64x64 file and
0.4 mW for the sensor, and are estimates.

8 Test
======

In shift mode (``test_mode`` and ``scan_en`` at 1) every clock runs at
10 ns and the 16 chains shift from ``scan_in`` to ``scan_out``: chains 0 to
13 on ``clk``, chain 14 on ``pclk`` and chain 15 on ``sens_clk``. The scan
flip-flops have an inverting output, so a chain inverts its pattern when it
holds an odd number of flip-flops. The resets follow their pins in test
mode, and the sensor's clock is stopped.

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

Each hand-off view is built by ``make handoff`` from the routed database.
The views are listed below.

.. table:: Hand-off views

   ==========================  ======================================================
   View                        Contents
   ==========================  ======================================================
   GDS                         layout of the block with the kit's cells, the register
                               files and the sensor as black boxes
   LEF                         abstract with pins, obstructions on M1 to M7 and the
                               supply pins on M9
   Liberty (SS, TT, FF)        timing model of the block, one file a corner
   Verilog                     final netlist with scan
   SPEF                        parasitics of the final layout, one file a corner
   SDC                         the functional and shift constraints
   Pin order                   pin, edge, layer and position, west to east and north
                               to south
   Sensor views                ``tvsensor`` LEF, Liberty at SS, TT and FF and its
                               behavioural model
   ==========================  ======================================================

The sensor views are written from the analog team's description in the
requirements (50 MHz reference clock, 2 ns setup of EN and SEL, CODE and
VALID 5 ns after the clock, 0.4 mW from the core supply). They carry no
power, because the sign-off adds the 0.4 mW. The register-file views are
those of the ASAP7 platform, whose Liberty is typical only, so every timing
figure through a register file is an estimate.

2 Placement and pins
====================

The block is a rectangle 1.5 times wider than tall. The ingress pipelines
and the traffic manager connect on the west edge, the egress pipeline on the
east edge, and APB, the sensor clock, the alarm and scan on the north edge.
The south edge has no pins. West and east pins are on M4, north pins on M5.
The block routes signals on M1 to M7, and its supply grid uses M1, M2 and
M5 to M9, with the supply pins on M9. The chip's signal routing must not
cross the block below M8.

3 Clocks and resets
===================

The three clocks are asynchronous to each other and may start in any order.
``clk`` enters at the middle of the west edge. The port budgets count from
the mean clock arrival at the block's registers, so the chip must balance
``clk`` to that arrival, which the block's Liberty gives as the clock pin's
insertion delay.

Each reset may be asserted and released alone. At power-up all three resets
must be held low together for at least 8 periods of ``sens_clk`` (160 ns)
with all three clocks running, because the committed configuration sets
return to their reset values only while the APB side and the receiving
domain are in reset at the same time.

4 Bring-up sequence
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
itself.

5 Power
=======

The supply pins ``VDD`` and ``VSS`` are on M9 straps across the block. The
block's own static IR drop is measured from those pins and is part of the
chip's 3% budget per rail, so the chip grid above must stay within what is
left. The figures rest on the register-file and sensor power stated in the
requirements, 2.5 mW for each 128x64 file, 1.5 mW for each 64x64 file and
0.4 mW for the sensor, and are estimates.

6 Test
======

In shift mode (``test_mode`` and ``scan_en`` at 1) every clock runs at
10 ns and the 16 chains shift from ``scan_in`` to ``scan_out``: chains 0 to
13 on ``clk``, chain 14 on ``pclk`` and chain 15 on ``sens_clk``. The scan
flip-flops have an inverting output, so a chain inverts its pattern when it
holds an odd number of flip-flops. The resets follow their pins in test
mode, and the sensor's clock is stopped.

.. ==========================================================================
.. mutants.rst
.. Run 2: first mutant run and the lane's field write
.. ==========================================================================

==================================================
Run 2: first mutant run and the lane's field write
==================================================

The first mutant run (``make bench`` with mutants, at commit 0094ec1)
stopped before drawing a mutant. With no mutant on, every bench run failed on
the RTL as the mutant flow reads it, although all eleven runs passed on the
same RTL in the bench simulator and on the synthesized netlist in gate
simulation. The first lines of the failing run were:

.. code-block:: text

   error run: with no mutant on, run test=workload of krosnova_cnm_tb does not
   pass on the RTL as Yosys reads it: BENCH FAIL, after: MISMATCH 352.464 ns,
   clk edge 374: mark lane 1 valid 1 ce 0, expected 1 1 (queue 11, p 150)

Diagnosis
=========

The mutant flow reads the RTL with Yosys and simulates the Verilog that it
writes. The lane's counter update wrote its 16-bit field with a variable
part-select, ``write_word[16*update_queue[1:0] +: 16] = new_field``. Yosys
lowers this to a mask and a read of ``new_field`` that starts below bit 0,
which is correct by the language standard, but Verilator ignores the
negative start of such a read and puts the field at bits 0 to 15. Every
queue with ``q[1:0]`` other than 0 then lost its count in all six lanes, so
the arrival sums read low and CE marks went missing. A cycle-by-cycle
comparison of the two builds found the first difference at
``u_arr0.write_word`` and no difference upstream of the lanes. Icarus runs
the same Yosys output correctly, and a four-line example shows the fault
alone.

Fix
===

The field write in ``cnm_lane`` now selects the field with four constant
part-selects under a compare, which is the same function and leaves no
out-of-range read in any netlist form. No other variable part-select write
exists in the RTL.

Results
=======

The table below compares the two runs of ``signoff run --only
lock,design,bench,coverage,mutants``.

.. table:: Mutant runs

   ==========================  =====================  =====================
   Figure                      Before (0094ec1)       After the fix
   ==========================  =====================  =====================
   bench, 11 runs              pass                   pass
   lines, branches             99.7%, 99.6%           pass (over 90%)
   mutants, all                not drawn              26 of 30 caught
   mutants, control            not drawn              16 of 20 caught
   ==========================  =====================  =====================

The eight survivors are listed below. Each is answered by a better test,
not by a change of the design or the draw.

.. table:: Survivors after the fix

   =======  ================================  ==========================================================
   Number   Place                             Change
   =======  ================================  ==========================================================
   6        ``cnm_drain.sv`` line 259         a bit of a departure sum stuck at 0
   9        ``cnm_prob_store.sv`` line 87     bit 0 of the packed byte of class 7 stuck at 0
   11       ``cnm_status_link.sv`` line 43    the core status refresh flag stuck at 0
   22       ``cnm_lane.sv`` line 188          one bit of a departure lane's carry-log entry inverted
   90       ``cnm_drain.sv`` line 66          the refresh-sweep read condition stuck at 0
   94       ``cnm_handshake_tx.sv`` line 30   the sensor status transfer start stuck at 1
   101      ``cnm_reset_sync.sv`` line 27     the test-mode reset bypass stuck at 0
   104      ``cnm_ram_1r1w.sv`` line 72       the write-first data load condition stuck at 1
   =======  ================================  ==========================================================

Better tests
============

Directed checks were then added for the survivors (commit 07a6eba): large
departure sums on rate slot 2 and departure-lane carry logs on odd ports in
the ``wrap`` run, ``SWEEP_COUNT`` refresh across APB resets timed just before
a sweep edge in ``apb_reset``, the sensor code refresh at every conversion
in ``sensor``, and a twelfth run, ``pin_reset``, in test mode. The mutant
check then caught 29 of 30 over all modules and 18 of 20 in control logic.
Three mutants still survive.

.. table:: Survivors after the better tests

   =======  ================================  ============================================================
   Number   Place                             Why no port test catches it
   =======  ================================  ============================================================
   9        ``cnm_prob_store.sv`` line 87     Byte 7 of the packing register is never written to a copy,
                                              because the step that completes a word always overwrites
                                              byte 7 with the lane's own value.
   104      ``cnm_ram_1r1w.sv`` line 72       Both users of the read data take it one edge after the
                                              read, the same edge at which the mutant reloads it, so the
                                              changed value is never sampled.
   90       ``cnm_drain.sv`` line 66          It shows only if the pause hold is already clear in sweep
                                              0, which needs a ``RELEASE`` in the window of the open
                                              fault C3 of the review table. Its test comes with that fix.
   =======  ================================  ============================================================

Release around a core reset
===========================

The ``core_reset`` run then gained the case of fault C3 of the review table.
After its first core reset it resets the core again for each attempt, and
writes ``RELEASE`` with its setup phase at one ``pclk`` edge, counted from
the first edge after the reset took hold. The attempts step one edge at a
time until a ``RELEASE`` is accepted with ``CORE_READY`` back at 1. One
series holds ``rst_n`` low for 2 ``clk`` edges, so the reset ends before
any request reaches the core, and one for 64 edges, which outlasts the
``CORE_READY`` lag. A ``STATUS`` read on each side of the ``RELEASE`` gives
the expected ``apb_pslverr``. Each attempt runs through the events of sweep
1 with ``PAUSE_HOLD`` read every few periods, and an XON at the ports is an
error until a real release is in force. Six queues are filled in interval 0
to depths below ``XON``, between the thresholds and at or above ``XOFF``, so
the sweep after the real release shows XON and kept XOFF side by side.

On the RTL before the fix the run failed in the attempts at ``pclk`` edges 0
and 1 of the short series, where the ``RELEASE`` was accepted while
``CORE_READY`` still read 1. The first lines were:

.. code-block:: text

   MISMATCH 3998.217 ns, clk edge 4248: APB  read 004 data 00000007: STATUS bit 4 is 0, expected 1; [4.2]
   MISMATCH 3998.217 ns, clk edge 4248: PAUSE_HOLD reads 0 after a core reset with no RELEASE in force [3.5, 6.4]
   MISMATCH 4105.172 ns, clk edge 4362: pfc slot 2 valid 1, expected 0 (port 0 class 0 xoff 0) [3.4]
   MISMATCH 4105.172 ns, clk edge 4362: XON for queue 2 while the pause hold stands [3.5]
   2123 mismatches
   BENCH FAIL

The long series passed on that RTL, because the request is cancelled while
the core receiver is still in reset. The fix in ``cnm_config_sync`` holds
the core receiver in reset until the core leaves initialization, so the
transfer is dropped and the reload from ``S0`` carries the committed set
without the release.

The case also showed a fault of the reference model. It counted the
``CORE_READY`` lag of three ``pclk`` periods back from the edge at which an
access completes, but the slave takes the bit at the setup edge, one period
earlier. A ``STATUS`` read completing 39.5 ns after ``S0`` still read 0,
and a ``RELEASE`` at edge 14 was refused, on both RTL versions. The model
now counts the three periods from the setup edge.

The table below compares the ``core_reset`` run on the two RTL versions and
gives the figures of ``make bench`` with the fix.

.. table:: Release case before and after the fix

   ==========================  ========================  =====================
   Figure                      Before the fix            After the fix
   ==========================  ========================  =====================
   attempts, 2-edge reset      17, two failing           17, pass
   attempts, 64-edge reset     22, pass                  22, pass
   ``core_reset`` run          2,123 mismatches          pass
   bench, 12 runs              not run                   pass
   lines, branches             not run                   99.7%, 99.6%
   mutants, all                not run                   29 of 30 caught
   mutants, control            not run                   18 of 20 caught
   ==========================  ========================  =====================

The same three mutants survive. Mutants 9 and 104 keep their reasons, and
mutant 90 now has one of its own.

.. table:: Survivors after the release case

   =======  ================================  ============================================================
   Number   Place                             Why no port test catches it
   =======  ================================  ============================================================
   9        ``cnm_prob_store.sv`` line 87     Byte 7 of the packing register is never written to a copy,
                                              because the step that completes a word always overwrites
                                              byte 7 with the lane's own value.
   104      ``cnm_ram_1r1w.sv`` line 72       Both users of the read data take it one edge after the
                                              read, the same edge at which the mutant reloads it, so the
                                              changed value is never sampled.
   90       ``cnm_drain.sv`` line 66          The refresh flag is 1 only in sweep 0, where it forces XOFF
                                              and an event for every queue. The pause hold stands through
                                              every sweep 0, because a set reaches the core only after it
                                              leaves initialization and then waits for the next sweep
                                              start. The hold and the zeroed XOFF bits give the same XOFF
                                              and event without the flag.
   =======  ================================  ============================================================

Release 1.1
===========

The mutant run of release 1.1 (``make eco1_bench``, and the sign-off of run
8) draws its mutants from the patched RTL and runs them against the patched
testbench. It catches 29 of 30 and 18 of 20, with the same three survivors
and reasons as above. One drawn mutant falls in the changed logic, a bit of
the constant 64 of ``cnm_alarm_hold``, and the ``alarm`` run catches it.
Because so few fall there, ten more of the hold module were written by hand
in a scratch copy of the patched RTL and each run once: clear offsets of 63
and 65, a 12-bit sum, ``>`` in place of ``>=`` in either comparison, the
hold term without the reset, the alarm or the comparison, the set term
alone, and the set term without the reset. The ``alarm`` run caught all
ten. They are not part of the project and are not rerun.

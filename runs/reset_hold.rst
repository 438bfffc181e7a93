.. ==========================================================================
.. reset_hold.rst
.. Run 19: the commit window in the bench's reset_hold run
.. ==========================================================================

=======================================================
Run 19: the commit window in the bench's run reset_hold
=======================================================

The sign-off of the grade ``krosnova_cnm_1250`` stayed open after runs 17
and 18 for one cause: the bench's run ``reset_hold`` failed at 800 ps by
the reference model's own stimulus check (fault F2, design review 4;
record ``grade``, section 8). This record gives the cause, the change of
the bench that removes it, the runs before and after at both periods, and
every other core command of the bench whose landing follows the ``clk``
period. The layout, constraints, RTL and hand-off of run 18 are unchanged.

Run 19 is the commit probe run by hand, with the file list of ``make
commit_landing``, on the bench of commit 15bf3b6 at 941 and 800 ps (the
figures before the change), and ``reset_hold`` run by hand at commit
ea57e81 on releases 1.0 and 1.1 at 941 ps and on the grade at 941 and 800
ps. Run 20 is the sign-off's bench, coverage and mutant checks of the three
configurations at ea57e81, and run 21 is ``make ci_traces`` at commit
a520064 (the probes and traces).

1 Cause
=======

At 800 ps the run's log holds this line, and the run fails:

.. code-block:: text

   STIMULUS commit at 4023.217 ns lands 4.183 ns before sweep 5

The model reports a core command that completes within 9 ``clk`` periods
of a sweep start, since interface 6.3 leaves the sweep that takes such a
command undefined. With ``+verbose``, the command at 4023.217 ns is the
first ``COMMIT_CORE`` of ``refused_traffic(0)``, the sensor-reset half of
the run: it follows the write of class 0's ``FMAX`` (1111) at 3963.217 ns,
its read-back and a read of ``SWEEP_COUNT``. In that half the core is out
of reset and takes the command, but the bench wrote it directly, without
the commit window (``commit_window``) through which every other run sends
its core commands. Its completion edge therefore followed the APB traffic
timed in ns, and so the ``clk`` period.

The commit probe (``tests/trace/commit_probe.sv``) gives, for each command
that the core takes, its distance to the next sweep start. On the bench of
commit 15bf3b6 that first command lands 24.3 periods before sweep 5 at 941
ps, clear of the window by chance, and 5.2 periods before it at 800 ps
(4.183 ns), inside it.

2 Change
========

In ``refused_traffic``, the ``COMMIT_CORE`` and ``RELEASE`` of the
sensor-reset half (``core_side`` = 0) go through ``commit_core``, which
waits for the window in the first 20 edges of a sweep, as in the other
runs. Those of the core-reset half are sent while ``rst_n`` is low and stay
unwindowed: they are the refused traffic that the run exists for. An
immediate assertion at the end of each pass requires ``sens_rst_n`` still
low in the sensor half, so that a longer wait can't move the traffic out of
the sensor reset. No expectation, check, message, model call, run, run
option or time-out changes, nor any other run's stimulus.

``eco/eco1/tb.patch`` gains only new line numbers in its last two hunks,
which follow the base file; release 1.1's bench stays the base bench plus
the alarm run. The whole diff of both files, commit 15bf3b6 to ea57e81:

.. code-block:: diff

   --- a/tb/krosnova_cnm_tb.sv
   +++ b/tb/krosnova_cnm_tb.sv
   @@ -1817,8 +1817,15 @@ module krosnova_cnm_tb;
          apb_write(class_addr(k, REG_FMAX), 1111 * (k + 1));
          apb_read(class_addr(k, REG_FMAX));
          apb_read(ADDR_SWEEP_COUNT);
   -      apb_write(ADDR_COMMAND, CMD_COMMIT_CORE);
   -      apb_write(ADDR_COMMAND, CMD_RELEASE);
   +      // With rst_n low the core refuses its commands. Out of reset it takes
   +      // them, so they go through the commit window, as in the other runs.
   +      if (core_side) begin
   +        apb_write(ADDR_COMMAND, CMD_COMMIT_CORE);
   +        apb_write(ADDR_COMMAND, CMD_RELEASE);
   +      end else begin
   +        commit_core(0);
   +        commit_core(1);
   +      end
          apb_read(ADDR_STATUS);
          apb_read(ADDR_ID);
          apb_write(ADDR_SENSOR_CTRL, 32'h21);
   @@ -1830,6 +1837,9 @@ module krosnova_cnm_tb;
            wait_edge(model.edge_count + 4);
            commit_core(0);
          end
   +      // The traffic completes inside the reset that refuses it
   +      assert (core_side || sens_rst_n === 1'b0)
   +        else fail($sformatf("refused traffic pass %0d completed at %0.3f ns, after sens_rst_n rose", k, apb_done));
        end
      endtask

   --- a/eco/eco1/tb.patch
   +++ b/eco/eco1/tb.patch
   @@ -252,7 +252,7 @@
       // Run: reset_hold
       // ==========================================================================

   -@@ -2006,6 +2201,7 @@
   +@@ -2016,6 +2211,7 @@
         case (test_name)
           "loop":       return 90000.0;
           "sensor":     return 60000.0;
   @@ -260,7 +260,7 @@
           "core_reset": return 60000.0;
           default:      return 40000.0;
         endcase
   -@@ -2050,6 +2246,7 @@
   +@@ -2060,6 +2256,7 @@
           "apb_map":    test_apb_map();
           "pin_reset":  test_pin_reset();
           "sensor":     test_sensor();

``make reset_hold_case`` runs the bench with ``sens_rst_n`` released before
the sensor half's traffic (``tests/cases/early_sensor_release.sed``), and
the assertion reports each of the three passes, as it must:

.. code-block:: text

   MISMATCH 4578.217 ns, clk edge 4865: refused traffic pass 0 completed at 4573.217 ns, after sens_rst_n rose

3 Before and after
==================

.. table:: The run reset_hold before (commit 15bf3b6) and after (ea57e81)

   ==========================  ========  ==================================  ==================================
   Configuration               Period    Before                              After
   ==========================  ========  ==================================  ==================================
   Release 1.0                 941 ps    pass (run 18); nearest taken        pass, no ``STIMULUS`` line;
                                         command 24.3 periods before a       nearest 136.4 periods
                                         sweep start
   Release 1.1                 941 ps    pass (run 18); the same             pass, no ``STIMULUS`` line;
                                                                             nearest 136.4 periods
   Grade                       941 ps    not run before                      pass, no ``STIMULUS`` line;
                                                                             nearest 136.4 periods
   Grade                       800 ps    fail: ``STIMULUS`` line above       pass, no ``STIMULUS`` line;
                                         (runs 17, 18); 5.2 periods          nearest 140.2 periods
   ==========================  ========  ==================================  ==================================

The nearest distances after the change are those of ``make
commit_landing`` in run 21 (excerpt ``runs/reports/commit_landing.rpt``),
whose runs, like those of ``make trace_compare`` in run 21, pass
``reset_hold`` on every configuration at every period named. The
sign-off's bench checks of run 20 pass ``reset_hold`` on the three
configurations at their periods.

4 Other core commands whose landing follows the period
=======================================================

Every core command that the core takes is checked by the model's stimulus
check, in every run. The bench sends core commands through
``commit_core`` (or ``commit_window`` before the write) in every run but at
the call sites below, each of which was read; line numbers are those of
``tb/krosnova_cnm_tb.sv`` at commit ea57e81. ``make commit_landing`` gives
the nearest distance of a taken command to the next sweep start for each
run of each configuration.

.. list-table:: Direct core commands of the bench
   :header-rows: 1
   :widths: 16 7 32 45

   * - Run (task)
     - Line
     - Command and the core's state
     - Why the sweep that takes it doesn't matter
   * - ``core_reset`` (``window_release``)
     - 1243
     - ``RELEASE`` in each ``pclk`` period after a core reset of 2 and of 64
       edges: refused while the reset holds, dropped before the first sweep
       start, taken once ``CORE_READY`` is high
     - The run sweeps the command over the ``pclk`` periods after a reset
       (interface 6.4), which a window would remove. A taken one is taken
       after ``CORE_READY`` rose, which follows a sweep start by a fixed
       count of edges: it lands in sweep 1, at least 118.3 (941 ps) and
       110.2 (800 ps) periods before sweep 2, and the run takes its sweep by
       the 8-period rule
   * - ``apb_reset``
     - 1498
     - ``COMMIT_CORE`` waiting on a transfer in flight while ``presetn``
       falls
     - The APB reset cancels it, so the core never takes it (the case of
       the run)
   * - ``reset_hold``
     - 1861
     - ``COMMIT_CORE`` waiting on a transfer in flight while ``rst_n`` falls
       at the next edge
     - It completes after the core reset took hold, and the core drops it:
       the probe sees it before the first sweep at both periods (the case of
       the run)
   * - ``reset_hold`` (``refused_traffic``)
     - 1823, 1824
     - ``COMMIT_CORE`` and ``RELEASE`` of the core-reset half
     - Refused with ``PSLVERR`` while ``rst_n`` is low: the traffic that the
       run exists for
   * - ``apb_map``
     - 1920
     - ``COMMIT_CORE`` from edge 1,000 while ``rst_n`` is held low to edge
       1,200
     - Refused with ``PSLVERR``: at both periods it completes about 100 ns
       after edge 1,000, before edge 1,200
   * - ``apb_map``
     - 1985
     - ``COMMIT_CORE`` right after a windowed ``commit_core``, to wait on its
       transfer
     - It must meet the transfer in flight (the run fails if it didn't
       wait), so a window would remove the case. It completes 70 ns after
       the windowed command (five wait states), 74.7 periods before the
       next sweep start at 941 ps and 52.7 at 800 ps, the nearest of any
       taken command. From the window's bound (20 edges, one ``pclk`` period
       to the APB edge and two for the write) it lands at most 20 periods +
       100 ns into its sweep, clear of the 9-period window for any period
       above 0.71 ns
   * - ``apb_map``
     - 2001
     - ``COMMIT_CORE | COMMIT_SENSOR``
     - Sent after ``commit_window``: windowed

Release 1.1's alarm run sends its core commands through ``commit_core``.
The grade's extra bench (``tests/grade``) places commits just before a
sweep start on purpose (run ``commit_edge``) and is not the bench read
here.

5 Not checked
=============

- The commit probe reads the reference model's epoch and sweep length, so
  its distances are the model's, as the stimulus check's are.
- The bound of 0.71 ns for the waiting command of ``apb_map`` rests on the
  five wait states measured at 941 and 800 ps; other periods were not run.

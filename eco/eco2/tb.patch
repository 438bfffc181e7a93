# ============================================================================
# tb.patch
# Testbench run for the CORE_READY lag at S0
# ============================================================================

--- a/tb/krosnova_cnm_tb.sv
+++ b/tb/krosnova_cnm_tb.sv
@@ -1538,6 +1538,49 @@
   endtask
 
   // ==========================================================================
+  // Run: ready_lag
+  // ==========================================================================
+
+  // Offsets of the presetn release from S0, in clk edges
+  localparam int LAG_FIRST_OFFSET = -124;
+  localparam int LAG_LAST_OFFSET  = 8;
+  localparam int LAG_STEP         = 4;
+
+  // Both resets fall together, rst_n rises and presetn rises at clk edge
+  // S0 + offset. The status snapshot that the APB reset repeats can then
+  // still be in flight when the core becomes ready at S0, and CORE_READY
+  // must keep its lag all the same. STATUS is polled from delay pclk periods
+  // after the APB logic has left reset. A read started during the reset
+  // would wait for its end and so lose the delay.
+  task automatic ready_lag_trial(int offset, int delay);
+    @(negedge clk);
+    rst_n = 0;
+    presetn = 0;
+    wait_ns(6.0 * PCLK_PERIOD);
+    @(negedge clk);
+    rst_n = 1;
+    wait_epoch();
+    wait_edge(model.s0 + offset);
+    presetn = 1;
+    if (verbose)
+      $display("presetn rises at %0.3f ns, %0d clk edges from S0", $realtime, offset);
+    repeat (3 + delay) @(negedge pclk);
+    wait_core_ready();
+    apb_read(ADDR_SWEEP_COUNT);
+  endtask
+
+  // Each offset runs twice, with the polls one pclk period apart, because a
+  // read takes two.
+  task automatic test_ready_lag();
+    power_up();
+    wait_core_ready();
+    for (int offset = LAG_FIRST_OFFSET; offset <= LAG_LAST_OFFSET; offset += LAG_STEP)
+      for (int delay = 0; delay < 2; delay++)
+        ready_lag_trial(offset, delay);
+    wait_edge(model.edge_count + 8);
+  endtask
+
+  // ==========================================================================
   // Sensor checks
   // ==========================================================================
 
@@ -2257,6 +2300,7 @@
       "pin_reset":  test_pin_reset();
       "sensor":     test_sensor();
       "alarm":      test_alarm();
+      "ready_lag":  test_ready_lag();
       default:      fail($sformatf("no run named %s", test_name));
     endcase
     finish_run();

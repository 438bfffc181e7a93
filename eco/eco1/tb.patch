# ============================================================================
# tb.patch
# Testbench runs for the alarm hysteresis
# ============================================================================

--- a/tb/krosnova_cnm_tb.sv
+++ b/tb/krosnova_cnm_tb.sv
@@ -210,6 +210,11 @@
     if (model != null)
       model.alarm_trace.set($realtime, temp_alarm === 1'b1);
 
+  // temp_alarm against the model between sens_clk edges
+  always @(negedge sens_clk)
+    if (model != null && checking)
+      check_alarm();
+
   // Outputs are judged from the third edge, the first at which the reset
   // synchronizer has reset the core registers.
   always @(negedge clk) begin
@@ -257,6 +262,13 @@
     end
   endfunction
 
+  function automatic void check_alarm();
+    int    level = (temp_alarm === 1'b1) ? 1 : (temp_alarm === 1'b0) ? 0 : 2;
+    string msg   = model.alarm_check($realtime, level);
+    if (msg != "")
+      fail(msg);
+  endfunction
+
   function automatic void note_xon(int slot);
     int queue = queue_of(int'(pfc_port[6 * slot +: 6]), int'(pfc_class[3 * slot +: 3]));
     if (hold_edge < 0)
@@ -1585,6 +1597,7 @@
 
   task automatic set_code(int channel, int value);
     tvsensor_pkg::code[channel] = value[11:0];
+    model.sensor_code($realtime, channel, value);
   endtask
 
   task automatic wait_alarm(bit level, real limit_ns, string what);
@@ -1676,17 +1689,19 @@
     apb_read(ADDR_STATUS);
     hold_alarm(1, 4.0 * CONVERSION, "temperature at the threshold");
     set_code(0, 12'h7FE);
-    wait_alarm(0, ALARM_LIMIT, "temperature falling below the threshold");
-    hold_alarm(0, 4.0 * CONVERSION, "temperature below the threshold");
+    hold_alarm(1, 4.0 * CONVERSION, "temperature just below the threshold");
+    set_code(0, 12'h7BF);
+    wait_alarm(0, ALARM_LIMIT, "temperature falling below the clear level");
+    hold_alarm(0, 4.0 * CONVERSION, "temperature below the clear level");
 
-    // A new threshold takes effect without a new code
-    sensor_control(1, 1, 12'h7F0);
+    // A lower threshold sets the alarm at the next code
+    sensor_control(1, 1, 12'h7B0);
     wait_alarm(1, ALARM_LIMIT + 4.0 * SENS_PERIOD + 3.0 * PCLK_PERIOD, "a lower threshold");
 
     // Disabled again: codes hold
-    sensor_control(0, 1, 12'h7F0);
+    sensor_control(0, 1, 12'h7B0);
     wait_ns(2.0 * CONVERSION);
-    expect_code(0, code_word(12'h7FE), 4.0 * CONVERSION);
+    expect_code(0, code_word(12'h7BF), 4.0 * CONVERSION);
     set_code(0, 12'h123);
     wait_ns(4.0 * CONVERSION);
     apb_read(ADDR_CODE0);
@@ -1809,6 +1824,186 @@
   endtask
 
   // ==========================================================================
+  // Run: alarm
+  // ==========================================================================
+
+  // Waits until every channel 0 input and sensor set so far has been stored
+  // and STATUS has had time to follow
+  task automatic alarm_settle();
+    real settled = model.alarm_settled_time() + 8.0 * PCLK_PERIOD + 1.0;
+    if ($realtime < settled)
+      wait_ns(settled - $realtime);
+  endtask
+
+  task automatic expect_alarm(bit level, string what);
+    alarm_settle();
+    if (model.alarm_state($realtime, $realtime) != int'(level))
+      fail($sformatf("the model's alarm after %s is %0d, the case expects %0d [5]", what,
+                     model.alarm_state($realtime, $realtime), level));
+    if (temp_alarm !== level)
+      fail($sformatf("temp_alarm %b after %s, expected %0d [5]", temp_alarm, what, level));
+    apb_read(ADDR_STATUS);
+    if (apb_err || apb_data[ST_ALARM] != level)
+      fail($sformatf("STATUS.ALARM %0d after %s, expected %0d [4.2, 5]", apb_data[ST_ALARM], what,
+                     level));
+  endtask
+
+  task automatic alarm_code(int code, bit level, string what);
+    set_code(0, code);
+    expect_alarm(level, what);
+  endtask
+
+  // Each code is held for one conversion and two periods, so that every one
+  // is converted. The alarm starts clear and must set exactly once.
+  task automatic alarm_alternate(int first, int second, int codes, string what);
+    real start = $realtime;
+    int  changes = 0;
+    for (int k = 0; k < codes; k++) begin
+      set_code(0, (k % 2 == 0) ? first : second);
+      wait_ns(CONVERSION + 2.0 * SENS_PERIOD);
+      apb_read(ADDR_STATUS);
+    end
+    expect_alarm(1, what);
+    foreach (model.alarm_trace.times[i])
+      if (model.alarm_trace.times[i] > start)
+        changes++;
+    if (changes != 1)
+      fail($sformatf("temp_alarm changed %0d times with %s, once expected [5]", changes, what));
+  endtask
+
+  // Sensor reset with the alarm set. SENSOR_CODE0 is then polled back to
+  // back from a chosen pclk phase, and ready_at returns the setup edge of
+  // the first read that completes, from the start of the reset.
+  task automatic alarm_reset(int phase, string what, output real ready_at);
+    real reset_start;
+    bit  refused = 0;
+
+    for (int i = 0; i < 4; i++)
+      model.code_expect[i] = -1;
+    @(negedge sens_clk);
+    reset_start = $realtime;
+    fork
+      sensor_reset_pulse(6);
+      begin
+        wait_alarm(0, 3.0 * SENS_PERIOD + 1.0, {what, ", the sensor reset"});
+        wait_ns(8.0 * PCLK_PERIOD);
+        apb_read(ADDR_STATUS);
+        if (apb_data[ST_ALARM])
+          fail($sformatf("STATUS.ALARM 1 in the sensor reset, %s [4.2, 6.4]", what));
+      end
+    join
+
+    // Polls
+    for (int i = 0; i < 4; i++)
+      model.code_expect[i] = 0;
+    repeat (phase + 1) @(negedge pclk);
+    apb_idle_at = $realtime;
+    forever begin
+      apb_read(ADDR_CODE0);
+      if (!apb_err)
+        break;
+      refused = 1;
+      if ($realtime > reset_start + 2000.0) begin
+        fail($sformatf("SENSOR_CODE0 still refused 2000 ns after the sensor reset, %s [4.1]", what));
+        break;
+      end
+    end
+    ready_at = apb_started - reset_start;
+    if (!refused)
+      fail($sformatf("SENSOR_CODE0 completed at once after the sensor reset, %s [4.1, 6.4]", what));
+    if (apb_waits != 0)
+      fail($sformatf("first SENSOR_CODE0 read after the sensor reset took %0d wait cycles, %s [6.5]",
+                     apb_waits, what));
+    apb_read(ADDR_STATUS);
+    if (!apb_data[ST_SENSOR_READY] || apb_data[ST_ALARM])
+      fail($sformatf("STATUS %08h right after the sensor reset, %s, SENSOR_READY 1 and ALARM 0 expected [4.2, 6.5]",
+                     apb_data, what));
+    apb_read(ADDR_THRESHOLD);
+    for (int i = 0; i < 4; i++)
+      model.code_expect[i] = -1;
+  endtask
+
+  task automatic test_alarm();
+    real first_ready;
+    real second_ready;
+    real apart;
+
+    set_random_all(60, 16383);
+    set_code(1, 12'h111);
+    set_code(2, 12'h222);
+    set_code(3, 12'h333);
+    power_up();
+    wait_core_ready();
+    write_set(6000);
+    commit_core(0);
+
+    // Sensor resets after one and two commits
+    sensor_control(1, 2, 12'h900);
+    sensor_reset_check(2, 12'h222, 12'h900, "one commit");
+    sensor_control(1, 3, 12'h700);
+    sensor_reset_check(3, 12'h333, 12'h700, "two commits");
+
+    // Codes across ALARM_THRESHOLD and the clear level at the top of the
+    // range, where a code and 64 overflow 12 bits. Channel 0 alone, so that
+    // every conversion stores a temperature code.
+    set_code(0, 12'hFBE);
+    sensor_control(1, 0, 12'hFFF);
+    expect_alarm(0, "a code at ALARM_THRESHOLD - 65");
+    alarm_code(12'hFBF, 0, "a code rising to ALARM_THRESHOLD - 64");
+    alarm_code(12'hFFE, 0, "a code rising to ALARM_THRESHOLD - 1");
+    alarm_alternate(12'hFFF, 12'hFFE, 4, "codes alternating between ALARM_THRESHOLD and one below");
+    alarm_code(12'hFBF, 1, "a code falling to ALARM_THRESHOLD - 64");
+    alarm_code(12'hFBE, 0, "a code falling to ALARM_THRESHOLD - 65");
+    alarm_alternate(12'hFFF, 12'hFC0, 4, "codes alternating between ALARM_THRESHOLD and 63 below");
+
+    // Threshold written while the alarm is set
+    sensor_control(1, 0, 12'h800);
+    expect_alarm(1, "ALARM_THRESHOLD lowered below the code");
+    alarm_code(12'h7C1, 1, "a code at the lowered ALARM_THRESHOLD - 63");
+    sensor_control(1, 0, 12'h7D0);
+    expect_alarm(1, "ALARM_THRESHOLD lowered, the code still below it");
+    sensor_control(1, 0, 12'h801);
+    expect_alarm(1, "ALARM_THRESHOLD raised to the code + 64");
+
+    // Raised past the code with conversions stopped, the alarm holds until
+    // the next code
+    sensor_control(0, 0, 12'h801);
+    expect_alarm(1, "conversions stopped");
+    sensor_control(0, 0, 12'h802);
+    expect_alarm(1, "ALARM_THRESHOLD raised past the code, conversions stopped");
+    sensor_control(1, 0, 12'h802);
+    expect_alarm(0, "the next code after ALARM_THRESHOLD was raised past it");
+
+    // Thresholds of 64 and less leave no code under the clear level, so
+    // only a sensor reset clears the alarm. 65 is the lowest that clears.
+    sensor_control(1, 0, 64);
+    expect_alarm(1, "a code above ALARM_THRESHOLD 64");
+    alarm_code(0, 1, "code 0 with ALARM_THRESHOLD 64");
+    alarm_reset(0, "ALARM_THRESHOLD 64", first_ready);
+    expect_alarm(0, "code 0 after the sensor reset with ALARM_THRESHOLD 64");
+    alarm_code(64, 1, "code 64 after the sensor reset");
+    sensor_control(1, 0, 65);
+    expect_alarm(1, "ALARM_THRESHOLD raised to 65");
+    alarm_code(0, 0, "code 0 with ALARM_THRESHOLD 65");
+    sensor_control(1, 0, 0);
+    expect_alarm(1, "code 0 with ALARM_THRESHOLD 0");
+    alarm_reset(1, "ALARM_THRESHOLD 0", second_ready);
+    expect_alarm(1, "the first code after the sensor reset with ALARM_THRESHOLD 0");
+
+    // Reads one pclk period apart, so that one of them is the first cycle
+    // after SENSOR_READY rose
+    apart = (first_ready > second_ready) ? first_ready - second_ready : second_ready - first_ready;
+    if (apart < PCLK_PERIOD - 0.5 || apart > PCLK_PERIOD + 0.5)
+      fail($sformatf("first SENSOR_CODE0 reads after the two sensor resets %0.1f ns apart, neither known to be in the first cycle [6.5]",
+                     apart));
+    if (verbose)
+      $display("first SENSOR_CODE0 reads at %0.3f and %0.3f ns after each sensor reset", first_ready,
+               second_ready);
+    set_random_all(0, 0);
+    wait_edge(model.edge_count + 8);
+  endtask
+
+  // ==========================================================================
   // Run: reset_hold
   // ==========================================================================
 
@@ -2016,6 +2211,7 @@
     case (test_name)
       "loop":       return 90000.0;
       "sensor":     return 60000.0;
+      "alarm":      return 60000.0;
       "core_reset": return 60000.0;
       default:      return 40000.0;
     endcase
@@ -2060,6 +2256,7 @@
       "apb_map":    test_apb_map();
       "pin_reset":  test_pin_reset();
       "sensor":     test_sensor();
+      "alarm":      test_alarm();
       default:      fail($sformatf("no run named %s", test_name));
     endcase
     finish_run();

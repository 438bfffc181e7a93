# ============================================================================
# model.patch
# Reference model of the alarm hysteresis
# ============================================================================

--- a/model/cnm_model_pkg.sv
+++ b/model/cnm_model_pkg.sv
@@ -38,6 +38,15 @@
   localparam bit [1:0]  CHANNEL_RESET   = 2'd1;
   localparam bit [11:0] THRESHOLD_RESET = 12'hFFF;
 
+  // Alarm clear level below ALARM_THRESHOLD
+  localparam int ALARM_HYSTERESIS = 64;
+
+  // Sensor sequencing in sens_clk periods
+  localparam real SLOT_PERIODS       = 19.0;
+  localparam real CONVERSION_PERIODS = 16.0;
+  localparam real STORE_PERIODS      = 3.0;
+  localparam real APPLY_PERIODS      = 4.0;
+
   // Register offsets
   localparam bit [11:0] ADDR_ID          = 12'h000;
   localparam bit [11:0] ADDR_STATUS      = 12'h004;
@@ -195,6 +204,21 @@
   endclass
 
   // ==========================================================================
+  // Alarm steps
+  // ==========================================================================
+
+  // A new channel 0 input or sensor set. Values are masks, bit 0 for an
+  // alarm of 0 and bit 1 for an alarm of 1.
+  class cnm_alarm_step;
+    real      start;
+    real      sampled_by;
+    real      settled;
+    bit       sampled;
+    bit       exact;
+    bit [1:0] after;
+  endclass
+
+  // ==========================================================================
   // Block model
   // ==========================================================================
 
@@ -306,6 +330,23 @@
     string  stimulus_errors[$];
 
     // ------------------------------------------------------------------------
+    // Sensor domain
+    // ------------------------------------------------------------------------
+
+    int        sens_edges;
+    bit [11:0] sensor_input[4];
+    bit        active_enable;
+    bit [1:0]  active_channel;
+    bit [11:0] active_threshold;
+    bit        former_enable;
+    bit [1:0]  former_channel;
+    bit [11:0] former_threshold;
+    real       former_until = -1.0e12;
+    real       alarm_reported = -1.0e18;
+
+    cnm_alarm_step alarm_steps[$];
+
+    // ------------------------------------------------------------------------
     // Construction
     // ------------------------------------------------------------------------
 
@@ -333,6 +374,7 @@
       reset_working();
       add_core_commit(-1.0e12, 0, 1);
       add_sensor_commit(-1.0e12, 1);
+      reset_sensor_set(0.0);
     endfunction
 
     // ------------------------------------------------------------------------
@@ -760,15 +802,203 @@
       end
     endfunction
 
+    // The power-up reset has surely cleared the alarm by the third edge,
+    // whatever value its synchronizer started from. The reload after a
+    // reset waits up to four pclk periods for the ready bit and then takes
+    // one sensor transfer of at most 21.
     function void sens_edge(real now, bit sens_rst_n);
       sens_history = {sens_history[1:0], sens_rst_n};
+      sens_edges++;
       if (!reset_released(sens_history) && !sens_reset) begin
         sens_reset = 1;
+        alarm_reset(now);
         update_views(now);
+      end else if (!reset_released(sens_history) && sens_edges == (test_mode ? 1 : 3)) begin
+        alarm_reset(now);
       end else if (reset_released(sens_history) && sens_reset) begin
         sens_reset = 0;
         update_views(now);
+        sensor_set(now, 25.0 * pclk_period + APPLY_PERIODS * sens_period);
+      end
+    endfunction
+
+    // ------------------------------------------------------------------------
+    // Temperature alarm
+    // ------------------------------------------------------------------------
+
+    // Alarm after one stored channel 0 code
+    function bit alarm_update(bit alarm, int code, int threshold);
+      if (code >= threshold)
+        return 1;
+      if (code < threshold - ALARM_HYSTERESIS)
+        return 0;
+      return alarm;
+    endfunction
+
+    function bit [1:0] alarm_apply(bit [1:0] values, int code, int threshold);
+      bit [1:0] result = '0;
+      if (values[0])
+        result |= alarm_update(0, code, threshold) ? 2'b10 : 2'b01;
+      if (values[1])
+        result |= alarm_update(1, code, threshold) ? 2'b10 : 2'b01;
+      return result;
+    endfunction
+
+    // Channel 0 is converted in every slot while CHANNEL is 0, else in every
+    // second one.
+    function real sample_time(real now);
+      bit  every_slot = active_channel == 0 && (former_channel == 0 || now >= former_until);
+      real slots      = every_slot ? 1.0 : 2.0;
+      return (slots * SLOT_PERIODS + 1.0) * sens_period;
+    endfunction
+
+    function void reset_sensor_set(real now);
+      active_enable    = 0;
+      active_channel   = CHANNEL_RESET;
+      active_threshold = THRESHOLD_RESET;
+      former_enable    = 0;
+      former_channel   = CHANNEL_RESET;
+      former_threshold = THRESHOLD_RESET;
+      former_until     = now;
+    endfunction
+
+    // A conversion of the former set can still be stored for one slot after
+    // the new set applies.
+    function void sensor_set(real now, real delay);
+      cnm_sensor_commit set = sensor_commits[$];
+      former_enable    = active_enable;
+      former_channel   = active_channel;
+      former_threshold = active_threshold;
+      former_until     = now + delay + (SLOT_PERIODS + STORE_PERIODS) * sens_period;
+      active_enable    = set.enable;
+      active_channel   = set.channel;
+      active_threshold = set.threshold;
+      alarm_step(now, delay);
+    endfunction
+
+    function void sensor_code(real now, int channel, int value);
+      sensor_input[channel] = value[11:0];
+      if (channel == 0)
+        alarm_step(now, 0.0);
+    endfunction
+
+    function void alarm_push(cnm_alarm_step step);
+      if (alarm_steps.size() > 0 && step.start < alarm_steps[$].start)
+        step.start = alarm_steps[$].start;
+      alarm_steps.push_back(step);
+      if (alarm_steps.size() > 256)
+        void'(alarm_steps.pop_front());
+    endfunction
+
+    function void alarm_reset(real now);
+      cnm_alarm_step step = new();
+      step.start      = now;
+      step.sampled_by = now;
+      step.settled    = now;
+      step.exact      = 1;
+      step.after      = 2'b01;
+      alarm_push(step);
+      reset_sensor_set(now);
+    endfunction
+
+    // Values that the steps up to index can leave once all are stored. A
+    // code replaced before it was surely converted may never be stored.
+    function bit [1:0] alarm_final(int index);
+      bit [1:0] values = '0;
+      for (int i = index; i >= 0; i--) begin
+        values |= alarm_steps[i].after;
+        if (alarm_steps[i].exact || alarm_steps[i].sampled)
+          return values;
+      end
+      return 2'b11;
+    endfunction
+
+    // A step begins with the values that the earlier steps leave. Codes
+    // converted before the new set applies still see the former one.
+    function void alarm_step(real now, real delay);
+      cnm_alarm_step step;
+      bit [1:0] start_values;
+      int code = sensor_input[0];
+      if (sens_reset)
+        return;
+
+      if (alarm_steps.size() > 0)
+        alarm_steps[$].sampled = now >= alarm_steps[$].sampled_by;
+      start_values = alarm_final(alarm_steps.size() - 1);
+      if (now < former_until && former_enable)
+        start_values |= alarm_apply(start_values, code, former_threshold);
+
+      step = new();
+      step.start      = now;
+      step.sampled_by = now + delay + sample_time(now);
+      step.settled    = step.sampled_by + (CONVERSION_PERIODS + STORE_PERIODS) * sens_period;
+      if (active_enable)
+        step.after = alarm_apply(start_values, code, active_threshold);
+      else if (now < former_until && former_enable)
+        step.after = start_values | alarm_apply(start_values, code, active_threshold);
+      else
+        step.after = start_values;
+      alarm_push(step);
+    endfunction
+
+    function int alarm_index(real when);
+      for (int i = alarm_steps.size() - 1; i >= 0; i--)
+        if (alarm_steps[i].start <= when)
+          return i;
+      return -1;
+    endfunction
+
+    // Values the alarm can hold at a time. Until a step has settled, the
+    // values of the steps before it still stand.
+    function bit [1:0] alarm_values(real when);
+      int index = alarm_index(when);
+      bit [1:0] values = '0;
+      for (int i = index; i >= 0; i--) begin
+        values |= alarm_steps[i].after;
+        if (alarm_steps[i].exact ||
+            (when >= alarm_steps[i].settled && (i == index || alarm_steps[i].sampled)))
+          return values;
+      end
+      return 2'b11;
+    endfunction
+
+    // 0 or 1 when the alarm can hold only that value over [from, to], else 2
+    function int alarm_state(real from, real to);
+      bit [1:0] values = alarm_values(from);
+      foreach (alarm_steps[i]) begin
+        if (alarm_steps[i].start > from && alarm_steps[i].start <= to)
+          values |= alarm_values(alarm_steps[i].start);
+        if (alarm_steps[i].settled > from && alarm_steps[i].settled <= to)
+          values |= alarm_values(alarm_steps[i].settled);
       end
+      if (values == 2'b01)
+        return 0;
+      if (values == 2'b10)
+        return 1;
+      return 2;
+    endfunction
+
+    function real alarm_settled_time();
+      real last = -1.0e12;
+      foreach (alarm_steps[i])
+        if (alarm_steps[i].settled > last)
+          last = alarm_steps[i].settled;
+      return last;
+    endfunction
+
+    // temp_alarm between sens_clk edges, level 2 for an unknown value. A
+    // mismatch is reported once for each step.
+    function string alarm_check(real now, int level);
+      bit [1:0] values = alarm_values(now);
+      int index = alarm_index(now);
+      if (values == 2'b11 || (level != 2 && values[level]))
+        return "";
+      if (alarm_steps[index].start == alarm_reported)
+        return "";
+      alarm_reported = alarm_steps[index].start;
+      return $sformatf("temp_alarm %s, expected %0d with channel 0 input %03h and threshold %03h [5]",
+                       (level == 2) ? "unknown" : $sformatf("%0d", level), values[1],
+                       sensor_input[0], active_threshold);
     endfunction
 
     // ------------------------------------------------------------------------
@@ -974,7 +1204,10 @@
       // H may move at the sweep's load edge rather than exactly at Sn
       expect_bit[ST_PAUSE_HOLD]   = hold_trace.state(done - 8.0 * pclk_period - 64.0 * period,
                                                      done + 64.0 * period);
-      expect_bit[ST_ALARM]        = alarm_trace.state(done - 8.0 * pclk_period - 1.0, done);
+      expect_bit[ST_ALARM]        = alarm_state(done - 8.0 * pclk_period - 1.0, done);
+      // While a step can still move the alarm, the copy follows the port.
+      if (expect_bit[ST_ALARM] == 2)
+        expect_bit[ST_ALARM] = alarm_trace.state(done - 8.0 * pclk_period - 1.0, done);
       if (apb_reset_trace.seen(done - 8.0 * pclk_period - 1.0, done, 1)) begin
         expect_bit[ST_PAUSE_HOLD] = 2;
         expect_bit[ST_ALARM] = 2;
@@ -1026,6 +1259,8 @@
           if (wdata[1]) begin
             add_sensor_commit(done, 0);
             last_sensor_command = done;
+            if (!sens_reset)
+              sensor_set(done, APPLY_PERIODS * sens_period);
           end
         end
         default: ;

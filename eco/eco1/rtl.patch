# ============================================================================
# rtl.patch
# Alarm hysteresis term of release 1.1
# ============================================================================

--- a/rtl/cnm_alarm_hold.sv
+++ b/rtl/cnm_alarm_hold.sv
@@ -0,0 +1,26 @@
+// ============================================================================
+// cnm_alarm_hold.sv
+// Temperature alarm hysteresis
+// ============================================================================
+
+module cnm_alarm_hold (
+  input  logic        rst,
+  input  logic        alarm,
+  input  logic [11:0] code,
+  input  logic [11:0] threshold,
+  input  logic        set_next,
+  output logic        next
+);
+
+  // Clear level, ALARM_THRESHOLD - 64
+  localparam logic [12:0] HYSTERESIS = 13'd64;
+
+  logic above_clear;
+
+  // The sum has a 13th bit, so a threshold of 64 or less has no code under
+  // its clear level and a set alarm then holds until the sensor domain resets.
+  assign above_clear = {1'b0, code} + HYSTERESIS >= {1'b0, threshold};
+
+  assign next = set_next || (!rst && alarm && above_clear);
+
+endmodule

--- a/rtl/cnm_sensor_if.sv
+++ b/rtl/cnm_sensor_if.sv
@@ -135,12 +135,24 @@
 
     // Only temperature codes set or clear the alarm.
     if (i == 0) begin : g_alarm
+      logic alarm_set;
+      logic alarm_next;
+
+      // The set term keeps its own name, so that the hysteresis is a term
+      // added to it rather than a new comparison.
+      assign alarm_set = !rst_sens && result_code >= threshold;
+
+      cnm_alarm_hold u_alarm_hold (
+        .rst       (rst_sens),
+        .alarm     (temp_alarm),
+        .code      (result_code),
+        .threshold (threshold),
+        .set_next  (alarm_set),
+        .next      (alarm_next)
+      );
+
       always_ff @(posedge code_clk) begin
-        if (rst_sens) begin
-          temp_alarm <= 1'b0;
-        end else begin
-          temp_alarm <= result_code >= threshold;
-        end
+        temp_alarm <= alarm_next;
       end
     end
   end

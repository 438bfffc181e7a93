# ============================================================================
# design.patch
# Design description with the hysteresis module and alarm run
# ============================================================================

--- a/design.json
+++ b/design.json
@@ -20,6 +20,7 @@
     "rtl/cnm_status_link.sv",
     "rtl/cnm_config_sync.sv",
     "rtl/cnm_apb.sv",
+    "rtl/cnm_alarm_hold.sv",
     "rtl/cnm_sensor_if.sv",
     "rtl/krosnova_cnm.sv"
   ],
@@ -57,7 +58,7 @@
       "+test=loop",
       "+test=core_reset",
       "+test=apb_reset",
-      "+test=sens_reset",
+      "+test=alarm",
       "+test=reset_hold",
       "+test=apb_map",
       "+test=sensor",

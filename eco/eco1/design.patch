# ============================================================================
# design.patch
# Design description with the hysteresis module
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

# ============================================================================
# rtl.patch
# CORE_READY from its synchronized flag alone
# ============================================================================

--- a/rtl/cnm_config_sync.sv
+++ b/rtl/cnm_config_sync.sv
@@ -131,9 +131,13 @@
     end
   end
 
-  // CORE_READY also waits for a status snapshot taken with the core ready,
-  // so that SWEEP_COUNT is current in the first cycle in which it reads 1.
-  assign status_core_ready = core_ready_flag && core_snapshot_ready;
+  // CORE_READY follows the synchronized flag alone. Waiting also for a
+  // status snapshot taken with the core ready delayed it by a whole
+  // handshake when a snapshot was in flight at S0, beyond the three pclk
+  // periods of its lag. The snapshot still carries core_ready, which is
+  // read no more, because a change of it still starts a snapshot in the
+  // routed layout.
+  assign status_core_ready = core_ready_flag;
 
   // ==========================================================================
   // Core configuration, APB side

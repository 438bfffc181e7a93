# ============================================================================
# constraints.patch
# Functional constraints without the scan_out false path
# ============================================================================

--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -97,9 +97,8 @@
 # scan_in reaches only the scan data pins, which scan_en deselects here, but
 # the cells time those pins whatever their select.
 set_false_path -from [get_ports scan_in*]
-# The chains end on functional registers, whose outputs are read at scan_out
-# only in shift mode.
-set_false_path -to [get_ports scan_out*]
+# scan_out needs no exception: each bit is gated by scan_en, which the case
+# analysis above holds at 0, so no path reaches it.
 
 # ----------------------------------------------------------------------------
 # Reset pins

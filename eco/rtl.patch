# ==============================================================================
# rtl.patch: a pad macro is reserved only by a write that issues
# ==============================================================================
--- a/rtl/ime_write_path.sv
+++ b/rtl/ime_write_path.sv
@@ -306,9 +306,10 @@
 
   assign issue     = front_ready & beat_ready & credit_ready;
   assign w_valid   = issue & ~front_bypass;
-  // A write hit whose beat has not arrived must not hold its macro, because
-  // a fill for an older read miss may need that macro first.
-  assign w_reserve = front_ready & beat_ready & ~front_bypass;
+  // A write hit whose beat has not arrived, or that has no south write
+  // credit, must not hold its macro, because a fill for an older read miss
+  // may need that macro first. Only a write that issues reserves it.
+  assign w_reserve = front_ready & beat_ready & credit_ready & ~front_bypass;
   assign w_set     = front_set;
   assign w_way     = front_way;
   assign w_block   = front_beat;

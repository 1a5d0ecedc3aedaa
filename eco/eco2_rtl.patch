--- a/rtl/fde_regs.v
+++ b/rtl/fde_regs.v
@@ -144,7 +144,12 @@
     // flag masks them at that edge.
     assign core_status  = core_ready ? snap_status : 5'd0;
     assign tap1_value   = (NP_TAPS > 1) ? snap_tap1 : 32'd0;
-    assign status_value = {ctrl_dirty_q | ctrl_sent_q, ~core_ready, core_status};
+
+    // CTRL_PENDING shows the repeat from the edge at which the core is seen
+    // up, one edge before ctrl_dirty_q holds it. Otherwise a read at that
+    // edge finds CORE_RESET and CTRL_PENDING both clear while the core still
+    // runs on its defaults.
+    assign status_value = {ctrl_dirty_q | ctrl_sent_q | (core_rise & ctrl_written_q), ~core_ready, core_status};
 
     always @(*) begin
         case (rd_index)

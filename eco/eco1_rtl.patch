--- a/rtl/fde.v
+++ b/rtl/fde.v
@@ -79,6 +79,7 @@
     wire        cfg_enable;
     wire        cfg_eq_enable;
     wire        cfg_np_enable;
+    wire        cfg_bit_invert;
     wire [15:0] st_pkt_count;
     wire [15:0] st_abort_count;
     wire [15:0] st_noise_var;
@@ -332,9 +333,14 @@
         .q     (bit_valid)
     );
 
+    // BIT_INVERT is taken at the first stage, so each bit is inverted whole
+    wire out_bit_data;
+
+    assign out_bit_data = det_bit_data ^ cfg_bit_invert;
+
     fde_pipe #(.W(2), .N(4)) u_bit_pipe (
         .clk (clk),
-        .d   ({det_bit_data, det_bit_sop}),
+        .d   ({out_bit_data, det_bit_sop}),
         .q   ({bit_data, bit_sop})
     );
 
@@ -361,6 +367,7 @@
         .cfg_enable      (cfg_enable),
         .cfg_eq_enable   (cfg_eq_enable),
         .cfg_np_enable   (cfg_np_enable),
+        .cfg_bit_invert  (cfg_bit_invert),
         .st_pkt_count    (st_pkt_count),
         .st_abort_count  (st_abort_count),
         .st_noise_var    (st_noise_var),
--- a/rtl/fde_ahb.v
+++ b/rtl/fde_ahb.v
@@ -26,6 +26,7 @@
     output wire        cfg_enable,
     output wire        cfg_eq_enable,
     output wire        cfg_np_enable,
+    output wire        cfg_bit_invert,
     input  wire [15:0] st_pkt_count,
     input  wire [15:0] st_abort_count,
     input  wire [15:0] st_noise_var,
@@ -85,7 +86,7 @@
     wire        wr_en;
     wire [3:0]  wr_index;
     wire        core_ready;
-    wire [2:0]  ctrl_value;
+    wire [3:0]  ctrl_value;
     wire        ctrl_send;
     wire        ctrl_accept;
     wire        ctrl_busy;
@@ -143,7 +144,7 @@
     // ------------------------------------------------------------------
     // CTRL to the core
     // ------------------------------------------------------------------
-    fde_cdc_word #(.W(3), .RESET(3'b111)) u_ctrl (
+    fde_cdc_word #(.W(4), .RESET(4'b0111)) u_ctrl (
         .src_clk    (hclk),
         .src_rst_n  (hresetn),
         .src_quiet  (fabric_quiet),
@@ -155,7 +156,7 @@
         .dst_rst_n  (core_rst_n),
         .dst_quiet  (core_quiet),
         .dst_clear  (1'b0),
-        .dst_word   ({cfg_np_enable, cfg_eq_enable, cfg_enable}),
+        .dst_word   ({cfg_bit_invert, cfg_np_enable, cfg_eq_enable, cfg_enable}),
         .dst_load   ()
     );
 
--- a/rtl/fde_regs.v
+++ b/rtl/fde_regs.v
@@ -18,7 +18,7 @@
     input  wire        settling,
     output wire        core_ready,
 
-    output wire [2:0]  ctrl_value,
+    output wire [3:0]  ctrl_value,
     output wire        ctrl_send,
     input  wire        ctrl_accept,
     input  wire        ctrl_busy,
@@ -57,7 +57,7 @@
     // came out of reset on its defaults. A core reset abandons a transfer
     // in flight, and the acknowledge it leaves behind is not reported as
     // pending.
-    reg  [2:0] ctrl_q;
+    reg  [3:0] ctrl_q;
     reg        ctrl_written_q;
     reg        ctrl_dirty_q;
     reg        ctrl_sent_q;
@@ -70,14 +70,14 @@
 
     always @(posedge hclk or negedge hresetn) begin
         if (!hresetn) begin
-            ctrl_q         <= 3'b111;
+            ctrl_q         <= 4'b0111;
             ctrl_written_q <= 1'b0;
             ctrl_dirty_q   <= 1'b0;
             ctrl_sent_q    <= 1'b0;
             core_up_q      <= 1'b0;
         end else begin
             if (ctrl_write) begin
-                ctrl_q         <= wr_data[2:0];
+                ctrl_q         <= wr_data[3:0];
                 ctrl_written_q <= 1'b1;
             end
             ctrl_dirty_q <= ctrl_write | (core_rise & ctrl_written_q) | (ctrl_dirty_q & ~ctrl_accept);
@@ -148,7 +148,7 @@
 
     always @(*) begin
         case (rd_index)
-            CTRL:         rd_data = {29'd0, ctrl_q};
+            CTRL:         rd_data = {28'd0, ctrl_q};
             STATUS:       rd_data = {25'd0, status_value};
             IRQ_STATUS:   rd_data = {27'd0, irq_status_q};
             IRQ_ENABLE:   rd_data = {27'd0, irq_enable_q};

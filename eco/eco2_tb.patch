--- a/tb/fde_tb.sv
+++ b/tb/fde_tb.sv
@@ -1091,8 +1091,8 @@
     // core_reset
     // ------------------------------------------------------------------
     // Core registers answer ERROR from the third hclk edge after rst_n falls
-    // (H3) and again from the fourth after C2 (H4); both edges of the window
-    // are probed on reset A and B.
+    // (H3) up to the third after C2 (H3); both edges of the window are
+    // probed on resets A to C, and STATUS is read at every other edge.
     localparam [11:0] CORE_REGS [0:5] = '{A_PKT_COUNT, A_EST_ABORTS, A_NOISE_VAR,
                                          A_TAP0, A_TAP1, A_READY_CYCLES};
 
@@ -1102,25 +1102,6 @@
         return HCLK_PHASE + HCLK_PERIOD / 2.0 + k * HCLK_PERIOD;
     endfunction
 
-    // one read of a core register with its address phase at H(number)
-    // after C2, checked for its edge and response
-    task automatic probe_after_c2(input integer number, input integer expect_resp);
-        real h1;
-        real start;
-        h1    = hclk_edge_after(c2_time);
-        start = h1 + (number - 3) * HCLK_PERIOD + DRIVE_DELAY;
-        check($realtime <= start, $sformatf("H%0d after C2 already passed", number));
-        if ($realtime < start) begin
-            #(start - $realtime);
-        end
-        xq_clear();
-        xq_read(A_PKT_COUNT, expect_resp);
-        ahb_run();
-        check(edge_index(xr_sample[0], h1) + 1 == number,
-              $sformatf("probe meant for H%0d after C2 sampled at H%0d", number,
-                        edge_index(xr_sample[0], h1) + 1));
-    endtask
-
     // a start of packet sampled at C2 (where 1), which is still in reset,
     // or at C3 (where 2), the first edge after the core has left reset
     task automatic core_release_with_sample(input integer where);
@@ -1207,9 +1188,11 @@
         check_core_regs_error("in core reset");
         hclk_wait(60);
 
-        // release A: last ERROR address phase at H3
-        core_release_clean();
-        probe_after_c2(3, R_ERROR);
+        // release A: CTRL_PENDING from H4, where CORE_RESET first reads 0
+        fork
+            core_release_clean();
+            status_after_c2("release A", 1'b1, 1'b0, 0, R_OKAY, value);
+        join
 
         // the written CTRL comes back: samples are ignored
         clk_wait(60);
@@ -1221,32 +1204,49 @@
         ahb_read_expect(A_IRQ_STATUS, 32'hffff_ffff, 32'h0, "IRQ_STATUS with ENABLE clear");
 
         // reset B: a sample at C2 is never taken; first OKAY address phase at H4
-        core_assert_after_hclk();
+        fork
+            core_assert_after_hclk();
+            status_after_fall("reset B");
+        join
         hclk_wait(8);
-        core_release_with_sample(1);
-        probe_after_c2(4, R_OKAY);
-        check(xr_rdata[0] == 0, $sformatf("PKT_COUNT at H4 read %0d", xr_rdata[0]));
+        fork
+            core_release_with_sample(1);
+            status_after_c2("release B", 1'b1, 1'b0, 4, R_OKAY, value);
+        join
+        check(value == 0, $sformatf("PKT_COUNT at H4 read %0d", value));
         clk_wait(100);
         ahb_read_expect(A_PKT_COUNT, 32'hffff_ffff, 32'h0, "PKT_COUNT after a sample at C2");
         ahb_read_expect(A_IRQ_STATUS, 32'hffff_ffff, 32'h0, "IRQ_STATUS after reset B");
 
-        // reset C: a sample at C3 is taken
+        // reset C: a sample at C3 is taken; last ERROR address phase at H3
         irq_forbid = 1'b0;
         ahb_write(A_IRQ_ENABLE, 32'h0);
         ahb_write(A_CTRL, CTRL_DEFAULT);
         hclk_wait(20);
-        core_assert_after_hclk();
+        fork
+            core_assert_after_hclk();
+            status_after_fall("reset C");
+        join
         hclk_wait(8);
-        core_release_with_sample(2);
+        fork
+            core_release_with_sample(2);
+            status_after_c2("release C", 1'b1, 1'b0, 3, R_ERROR, value);
+        join
         clk_wait(100);
         ahb_read_expect(A_PKT_COUNT, 32'hffff_ffff, 32'h1, "PKT_COUNT after a sample at C3");
 
         // reset D with the equalizer off, then the case for that setting
         ahb_write(A_CTRL, CTRL_EQ_OFF);
         hclk_wait(20);
-        core_assert_after_hclk();
+        fork
+            core_assert_after_hclk();
+            status_after_fall("reset D");
+        join
         hclk_wait(8);
-        core_release_clean();
+        fork
+            core_release_clean();
+            status_after_c2("release D", 1'b1, 1'b0, 0, R_OKAY, value);
+        join
         clk_wait(60);
         ahb_release();
         play_stop = 1'b0;
@@ -1258,7 +1258,8 @@
     // fabric_reset
     // ------------------------------------------------------------------
     // Fabric registers are served from E1; core registers answer ERROR
-    // before E7 and OKAY from E16 on.
+    // before E7 and OKAY from E16 on. E3 is the first edge at which the
+    // fabric sees the core up again, so STATUS is read there.
     task automatic fabric_release_probe();
         integer k;
         integer index;
@@ -1266,8 +1267,8 @@
         xq_clear();
         xq_read(A_ID, R_OKAY);
         xq_read(A_CTRL, R_OKAY);
-        xq_read(A_IRQ_ENABLE, R_OKAY);
         xq_read(A_STATUS, R_OKAY);
+        xq_read(A_IRQ_ENABLE, R_OKAY);
         xq_read(A_IRQ_STATUS, R_OKAY);
         for (k = 0; k < 12; k = k + 1) begin
             xq_read(A_PKT_COUNT, R_ANY);
@@ -1277,8 +1278,8 @@
         check(xr_rdata[0][31:4] == 28'h4644_450 && (xr_rdata[0][3:0] == 1 || xr_rdata[0][3:0] == 2),
               $sformatf("ID at E1 read 0x%08h", xr_rdata[0]));
         check(xr_rdata[1] == CTRL_DEFAULT, $sformatf("CTRL at E2 read 0x%08h", xr_rdata[1]));
-        check(xr_rdata[2] == 0, $sformatf("IRQ_ENABLE at E3 read 0x%08h", xr_rdata[2]));
-        check(xr_rdata[3] == ST_CORE_RESET, $sformatf("STATUS at E4 read 0x%08h", xr_rdata[3]));
+        check(xr_rdata[2] == ST_CORE_RESET, $sformatf("STATUS at E3 read 0x%08h", xr_rdata[2]));
+        check(xr_rdata[3] == 0, $sformatf("IRQ_ENABLE at E4 read 0x%08h", xr_rdata[3]));
         check(xr_rdata[4] == 0, $sformatf("IRQ_STATUS at E5 read 0x%08h", xr_rdata[4]));
         seen_okay = 1'b0;
         for (k = 5; k < xq_count; k = k + 1) begin
@@ -1316,7 +1317,11 @@
             #(7.0);
             hresetn = 1'b0;
             hclk_wait(4);
-            fabric_release_probe();
+            if (k % 2 == 0) begin
+                fabric_release_probe();
+            end else begin
+                fabric_release_status($sformatf("fabric reset %0d", k));
+            end
             ahb_write(A_IRQ_ENABLE, IRQ_ALL);
             ahb_release();
         end
@@ -1370,6 +1375,21 @@
         ahb_read_expect(A_PKT_COUNT, 32'hffff_ffff, count_before + 1,
                         "PKT_COUNT after CTRL is written again");
 
+        // a core reset with nothing written since the fabric's reset
+        @(posedge hclk);
+        #(7.0);
+        hresetn = 1'b0;
+        hclk_wait(4);
+        fabric_release_status("fabric reset before a core reset");
+        hclk_wait(20);
+        core_assert_after_hclk();
+        hclk_wait(8);
+        fork
+            core_release_clean();
+            status_after_c2("core release, nothing written", 1'b0, 1'b0, 0, R_OKAY, value);
+        join
+        clk_wait(60);
+
         // the equalizer stays off through a fabric reset: a core reset
         // clears the data path and takes the repeated CTRL first
         ahb_write(A_CTRL, CTRL_EQ_OFF);
@@ -1770,5 +1790,6 @@
     endtask
 
     `include "fde_tb_eco1.svh"
+    `include "fde_tb_eco2.svh"
 
 endmodule
--- a/tb/fde_tb_eco1.svh
+++ b/tb/fde_tb_eco1.svh
@@ -671,15 +671,17 @@
     localparam integer PREFIX_BITS = 24;
 
     task automatic run_invert_resets();
-        integer k;
-        integer target;
-        real    e1;
-        real    fall;
-        real    h1;
-        real    w;
-        bit     value;
-        bit     either;
-        string  note;
+        integer    k;
+        integer    j;
+        integer    target;
+        real       e1;
+        real       fall;
+        real       h1;
+        real       w;
+        bit        value;
+        bit        either;
+        string     note;
+        reg [31:0] word;
         monitor_clear();
         invert_on = 1'b1;
 
@@ -736,7 +738,10 @@
         bus_run();
         hclk_wait(16);
         bus_expect(A_STATUS, ST_CTRL_PENDING, ST_CTRL_PENDING, "CTRL_PENDING with the core in reset");
-        core_release_clean();
+        fork
+            core_release_clean();
+            status_after_c2("release after a write in core reset", 1'b1, 1'b1, 0, R_OKAY, word);
+        join
         invert_released(1'b0);
         invert_prefix("odd", PREFIX_BITS);
 
@@ -752,7 +757,10 @@
         check(invert_now == 1'b1, "BIT_INVERT lost in a fabric reset");
         core_cut();
         hclk_wait(8);
-        core_release_clean();
+        fork
+            core_release_clean();
+            status_after_c2("release after a fabric reset", 1'b0, 1'b0, 0, R_OKAY, word);
+        join
         invert_released(1'b0);
         clk_wait(60);
         bus_expect(A_CTRL, 32'hffff_ffff, CTRL_DEFAULT, "CTRL after both resets");
@@ -781,9 +789,16 @@
             hclk_wait(4);
             xq_clear();
             xq_read(A_CTRL, R_OKAY);
+            for (j = 0; j < 5; j = j + 1) begin
+                xq_read(A_STATUS, R_OKAY);
+            end
             release_hresetn = 1'b1;
             bus_run();
             check(xr_rdata[0] == CTRL_DEFAULT, $sformatf("CTRL at E1 read 0x%08h", xr_rdata[0]));
+            for (j = 1; j < xq_count; j = j + 1) begin
+                check((xr_rdata[j] & ST_CTRL_PENDING) == 0,
+                      $sformatf("CTRL_PENDING at E%0d after a fabric reset at H%0d after C2", j + 1, k));
+            end
             quiet_at = xr_sample[0] + 5.0 * HCLK_PERIOD;
             invert_prefix("odd", PREFIX_BITS);
             note = (fall >= c2_time + REPEAT_LATE) ? "1 required" : "0 required";
--- a/tb/fde_tb_eco2.svh
+++ b/tb/fde_tb_eco2.svh
@@ -0,0 +1,170 @@
+// ---------------------------------------------------------------------------
+// fde_tb_eco2.svh   STATUS reads at every edge around each reset
+// ---------------------------------------------------------------------------
+
+    // ------------------------------------------------------------------
+    // STATUS sweeps
+    // ------------------------------------------------------------------
+    // A sweep reads STATUS at every hclk edge, so that each address phase
+    // of the reset tables is seen. An ERROR takes two cycles and moves the
+    // reads behind it one edge later, so every read is judged by the edge
+    // that sampled it.
+    localparam integer SWEEP_READS = 30;
+    localparam [31:0]  ST_SNAPSHOT = 32'h1F;
+    localparam [31:0]  ST_RESERVED = 32'hFFFF_FF80;
+
+    // The repeat reaches the core within 300 ns of C2 and its acknowledge
+    // returns within 220 ns of its send, so a read sampled 540 ns or more
+    // after C2 must find CTRL_PENDING clear.
+    localparam real PENDING_BY_C2 = 540.0;
+
+    real rst_fall = 0.0;
+
+    always @(negedge rst_n) begin
+        rst_fall = $realtime;
+    end
+
+    // STATUS from H1 after rst_n falls. The read at H3 was seen to return
+    // the snapshot bits from before the reset beside CORE_RESET, so those
+    // bits are checked from H4.
+    task automatic status_after_fall(input string what);
+        integer    k;
+        integer    index;
+        reg [31:0] value;
+        xq_clear();
+        for (k = 0; k < 6; k = k + 1) begin
+            xq_read(A_STATUS, R_OKAY);
+        end
+        bus_run();
+        for (k = 0; k < xq_count; k = k + 1) begin
+            index = edge_index(xr_sample[k], hclk_edge_after(rst_fall)) + 1;
+            value = xr_rdata[k];
+            check(index == k + 1, $sformatf("%s: STATUS read %0d sampled at H%0d after rst_n fell", what, k, index));
+            check((value & ST_RESERVED) == 0, $sformatf("%s: STATUS 0x%08h at H%0d", what, value, index));
+            if (index <= 2) begin
+                check((value & ST_CORE_RESET) == 0,
+                      $sformatf("%s: CORE_RESET at H%0d after rst_n fell, STATUS 0x%08h", what, index, value));
+            end else if (index == 3) begin
+                check((value & ST_CORE_RESET) != 0,
+                      $sformatf("%s: CORE_RESET clear at H3 after rst_n fell, STATUS 0x%08h", what, value));
+            end else begin
+                check((value & (ST_CORE_RESET | ST_SNAPSHOT)) == ST_CORE_RESET,
+                      $sformatf("%s: STATUS 0x%08h at H%0d after rst_n fell", what, value, index));
+            end
+        end
+    endtask
+
+    // STATUS from H1 after C2, with a core register at H(core_at) if it is
+    // not 0. Started before rst_n rises, since H1 can come 3 ns after C2.
+    task automatic status_after_c2(input string what, input bit written, input bit unsent,
+                                   input integer core_at, input integer core_resp,
+                                   output [31:0] core_value);
+        integer    k;
+        integer    index;
+        integer    core_index;
+        integer    pending_to;
+        integer    last_index;
+        bit        cleared;
+        real       h1;
+        reg [31:0] value;
+        @(posedge rst_n);
+        xq_clear();
+        core_index = -1;
+        for (k = 0; k < SWEEP_READS; k = k + 1) begin
+            if (k + 1 == core_at) begin
+                core_index = xq_count;
+                xq_read(A_PKT_COUNT, core_resp);
+            end else begin
+                xq_read(A_STATUS, R_OKAY);
+            end
+        end
+        bus_run();
+        h1         = hclk_edge_after(c2_time);
+        core_value = (core_index >= 0) ? xr_rdata[core_index] : 32'h0;
+        pending_to = 0;
+        cleared    = 1'b0;
+        last_index = 0;
+        check(edge_index(xr_sample[0], h1) == 0,
+              $sformatf("%s: first read sampled at H%0d after C2", what, edge_index(xr_sample[0], h1) + 1));
+        if (core_index >= 0) begin
+            check(edge_index(xr_sample[core_index], h1) + 1 == core_at,
+                  $sformatf("%s: core register read meant for H%0d sampled at H%0d", what, core_at,
+                            edge_index(xr_sample[core_index], h1) + 1));
+        end
+        for (k = 0; k < xq_count; k = k + 1) begin
+            index = edge_index(xr_sample[k], h1) + 1;
+            value = xr_rdata[k];
+            if (k != core_index) begin
+                last_index = index;
+                check((value & ST_RESERVED) == 0, $sformatf("%s: STATUS 0x%08h at H%0d", what, value, index));
+
+                // CORE_RESET to H3, then the repeat of CTRL until its acknowledge
+                if (index <= 3) begin
+                    check((value & (ST_CORE_RESET | ST_SNAPSHOT)) == ST_CORE_RESET,
+                          $sformatf("%s: STATUS 0x%08h at H%0d after C2", what, value, index));
+                    check(((value & ST_CTRL_PENDING) != 0) == unsent,
+                          $sformatf("%s: CTRL_PENDING %0d at H%0d after C2, %0d expected", what,
+                                    (value & ST_CTRL_PENDING) != 0, index, unsent));
+                end else begin
+                    check((value & ST_CORE_RESET) == 0,
+                          $sformatf("%s: CORE_RESET at H%0d after C2, STATUS 0x%08h", what, index, value));
+                    if (!written) begin
+                        check((value & ST_CTRL_PENDING) == 0,
+                              $sformatf("%s: CTRL_PENDING at H%0d after C2 with nothing written since the fabric's reset",
+                                        what, index));
+                    end else if ((value & ST_CTRL_PENDING) != 0) begin
+                        check(!cleared, $sformatf("%s: CTRL_PENDING set again at H%0d after C2", what, index));
+                        pending_to = index;
+                    end else if ((value & ST_CORE_RESET) == 0) begin
+                        check(pending_to > 0,
+                              $sformatf("%s: CORE_RESET and CTRL_PENDING both 0 at H%0d after C2 with CTRL written",
+                                        what, index));
+                        cleared = pending_to > 0;
+                    end
+                    check(!(written && (value & ST_CTRL_PENDING) != 0 && xr_sample[k] > c2_time + PENDING_BY_C2),
+                          $sformatf("%s: CTRL_PENDING at H%0d, %0.1f ns after C2", what, index, xr_sample[k] - c2_time));
+                end
+            end
+        end
+        check(xr_sample[xq_count - 1] > c2_time + PENDING_BY_C2, $sformatf("%s: sweep too short", what));
+        if (written) begin
+            $display("%s: STATUS H1 to H%0d after C2, CORE_RESET to H3, CTRL_PENDING %s to H%0d",
+                     what, last_index, unsent ? "from H1" : "from H4", pending_to);
+        end else begin
+            $display("%s: STATUS H1 to H%0d after C2, CORE_RESET to H3, CTRL_PENDING never set", what, last_index);
+        end
+    endtask
+
+    // STATUS from E1 after hresetn, with nothing written since
+    task automatic fabric_release_status(input string what);
+        integer    k;
+        integer    index;
+        integer    up_at;
+        reg [31:0] value;
+        xq_clear();
+        for (k = 0; k < SWEEP_READS - 6; k = k + 1) begin
+            xq_read(A_STATUS, R_OKAY);
+        end
+        release_hresetn = 1'b1;
+        bus_run();
+        up_at = 0;
+        for (k = 0; k < xq_count; k = k + 1) begin
+            index = edge_index(xr_sample[k], xr_sample[0]) + 1;
+            value = xr_rdata[k];
+            check((value & (ST_CTRL_PENDING | ST_RESERVED)) == 0,
+                  $sformatf("%s: STATUS 0x%08h at E%0d with nothing written since the fabric's reset",
+                            what, value, index));
+            if ((value & ST_CORE_RESET) != 0) begin
+                check((value & ST_SNAPSHOT) == 0, $sformatf("%s: STATUS 0x%08h at E%0d", what, value, index));
+                check(up_at == 0, $sformatf("%s: CORE_RESET again at E%0d", what, index));
+                check(index < 16, $sformatf("%s: CORE_RESET at E%0d", what, index));
+            end else begin
+                check(index >= 7, $sformatf("%s: CORE_RESET clear at E%0d", what, index));
+                if (up_at == 0) begin
+                    up_at = index;
+                end
+            end
+        end
+        check(index >= 16, $sformatf("%s: sweep too short", what));
+        $display("%s: STATUS E1 to E%0d, CORE_RESET clear from E%0d, CTRL_PENDING never set", what, index, up_at);
+    endtask

--- a/design.json
+++ b/design.json
@@ -89,13 +89,13 @@
       "+test=fabric_reset",
       "+test=registers",
       "+test=sop_abort",
-      "+test=gaps",
+      "+test=gaps,odd",
       "+test=drain",
-      "+test=odd",
       "+test=predictor",
       "+test=wrap",
       "+test=limits",
-      "+test=overrun_tail,lost_switch,abandoned_switch"
+      "+test=overrun_tail,lost_switch,abandoned_switch",
+      "+test=invert_switch,invert_readback,invert_resets,invert_first_access"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/fde_tb.sv
+++ b/tb/fde_tb.sv
@@ -980,6 +980,12 @@
     endtask
 
     task automatic restart_run();
+        invert_on       = 1'b0;
+        invert_now      = 1'b0;
+        core_down       = 1'b0;
+        step_count      = 0;
+        quiet_at        = 0.0;
+        first_bit_from  = 0.0;
         bits_mode       = BITS_OFF;
         play_stop       = 1'b0;
         isr_stop        = 1'b1;
@@ -1008,7 +1014,7 @@
             "overrun_tail":     run_overrun_tail();
             "lost_switch":      run_page_cases(0, 1);
             "abandoned_switch": run_page_cases(2, 3);
-            default:            fail($sformatf("unknown run %s", name));
+            default:            run_invert(name);
         endcase
     endtask
 
@@ -1454,7 +1460,7 @@
         xq_write_word(A_IRQ_ENABLE, 32'h0, R_OKAY);
         xq_read(A_IRQ_ENABLE, R_OKAY);
         ahb_run();
-        check(xr_rdata[1] == 32'h7, $sformatf("CTRL after writing all ones 0x%08h", xr_rdata[1]));
+        check(xr_rdata[1] == 32'hf, $sformatf("CTRL after writing all ones 0x%08h", xr_rdata[1]));
         check(xr_rdata[3] == 32'h0, $sformatf("CTRL after writing 0 0x%08h", xr_rdata[3]));
         check((xr_rdata[5] & ST_CTRL_PENDING) != 0, "CTRL_PENDING clear in the data phase of a CTRL write");
         check(xr_rdata[6] == 32'h5, $sformatf("CTRL after writing 5 0x%08h", xr_rdata[6]));
@@ -1763,4 +1769,6 @@
         end
     endtask
 
+    `include "fde_tb_eco1.svh"
+
 endmodule
--- a/tb/fde_tb_eco1.svh
+++ b/tb/fde_tb_eco1.svh
@@ -0,0 +1,938 @@
+// ---------------------------------------------------------------------------
+// fde_tb_eco1.svh   BIT_INVERT runs of the ECO revision
+// ---------------------------------------------------------------------------
+
+    // ------------------------------------------------------------------
+    // Runs of the ECO revision
+    // ------------------------------------------------------------------
+    task automatic run_invert(input string name);
+        case (name)
+            "invert_switch":       run_invert_switch();
+            "invert_readback":     run_invert_readback();
+            "invert_resets":       run_invert_resets();
+            "invert_first_access": run_invert_first_access();
+            default:               fail($sformatf("unknown run %s", name));
+        endcase
+    endtask
+
+    // ------------------------------------------------------------------
+    // Bus, case and player processes
+    // ------------------------------------------------------------------
+    // The simulator inlines every task call, and ahb_run is large, so the
+    // runs below hand their transfers and case steps to one process each
+    // instead of calling them. This keeps the build time of the testbench
+    // close to that of the 1.0 revisions.
+    bit        bus_go    = 1'b0;
+    bit        play_go   = 1'b0;
+    bit        start_go  = 1'b0;
+    bit        end_go    = 1'b0;
+    reg [31:0] case_mask = 32'h0;
+
+    initial begin
+        forever begin
+            wait (bus_go);
+            ahb_run();
+            bus_go = 1'b0;
+        end
+    end
+
+    initial begin
+        forever begin
+            wait (play_go);
+            play_stream();
+            play_go = 1'b0;
+        end
+    end
+
+    initial begin
+        forever begin
+            wait (start_go || end_go);
+            if (start_go) begin
+                start_case(case_mask);
+                start_go = 1'b0;
+            end else begin
+                end_case(case_mask);
+                end_go = 1'b0;
+            end
+        end
+    end
+
+    task automatic bus_run();
+        bus_go = 1'b1;
+        wait (!bus_go);
+    endtask
+
+    task automatic bus_read(input [11:0] addr, output [31:0] data);
+        xq_clear();
+        xq_read(addr, R_OKAY);
+        bus_run();
+        data = xr_rdata[0];
+    endtask
+
+    task automatic bus_expect(input [11:0] addr, input [31:0] mask, input [31:0] value, input string what);
+        reg [31:0] data;
+        bus_read(addr, data);
+        check((data & mask) === (value & mask),
+              $sformatf("%s: 0x%03h read 0x%08h, expected 0x%08h under mask 0x%08h",
+                        what, addr, data, value, mask));
+    endtask
+
+    task automatic wait_until(input real t);
+        if ($realtime < t) begin
+            #(t - $realtime);
+        end
+    endtask
+
+    // ------------------------------------------------------------------
+    // BIT_INVERT monitor
+    // ------------------------------------------------------------------
+    // Each bit is judged by the time its bit_valid cycle starts. A CTRL
+    // value adds a step that bits take no earlier than its from time and
+    // no later than its by time. An optional step, which a fabric reset
+    // can lose, lapses when the first bit after its by time lacks it.
+    localparam [31:0]  CTRL_INVERT      = 32'h8;
+    localparam real    AFTER_W_EARLY    = 119.0;
+    localparam real    AFTER_W_LATE     = 152.0;
+    localparam real    AFTER_S_EARLY    = 99.0;
+    localparam real    AFTER_S_LATE     = 132.0;
+    localparam real    WAITING_LATE     = 372.0;
+    localparam real    PENDING_LATE     = 240.0;
+    localparam real    REPEAT_LATE      = 300.0;
+    localparam integer FIRST_BIT_CYCLES = 1145;
+    localparam integer MAX_STEPS        = 8;
+
+    bit     invert_on      = 1'b0;
+    bit     invert_now     = 1'b0;
+    bit     core_down      = 1'b0;
+    real    first_bit_from = 0.0;
+    real    cycle_start    = 0.0;
+    bit     mid_data       = 1'b0;
+    integer step_count     = 0;
+    bit     step_value    [0:MAX_STEPS-1];
+    bit     step_optional [0:MAX_STEPS-1];
+    real    step_from     [0:MAX_STEPS-1];
+    real    step_by       [0:MAX_STEPS-1];
+
+    // latest writes and windows
+    real    latest_w       = 0.0;
+    real    single_from    = -1.0e9;
+    real    single_by      = -1.0e9;
+    integer single_inside  = 0;
+    real    waiting_w      = -1.0e9;
+    real    waiting_by     = -1.0e9;
+    bit     waiting_value  = 1'b0;
+
+    // timing of the steady pass
+    localparam integer TIMING_OFF     = 0;
+    localparam integer TIMING_RECORD  = 1;
+    localparam integer TIMING_COMPARE = 2;
+
+    integer timing_mode   = TIMING_OFF;
+    integer stream_cycle  = 0;
+    integer bit_cycle [0:MAX_BITS-1];
+    integer timing_bits   = 0;
+
+    // counts for the log
+    integer bits_plain      = 0;
+    integer bits_inverted   = 0;
+    integer bits_stepped    = 0;
+    integer near_before     = 0;
+    integer near_inside_old = 0;
+    integer near_inside_new = 0;
+    integer near_after      = 0;
+    integer waited_old      = 0;
+    integer packet          = -1;
+    integer packet_steps [0:MAX_PKTS-1];
+
+    task automatic monitor_clear();
+        integer k;
+        bits_plain      = 0;
+        bits_inverted   = 0;
+        bits_stepped    = 0;
+        near_before     = 0;
+        near_inside_old = 0;
+        near_inside_new = 0;
+        near_after      = 0;
+        waited_old      = 0;
+        packet          = -1;
+        for (k = 0; k < MAX_PKTS; k = k + 1) begin
+            packet_steps[k] = 0;
+        end
+    endtask
+
+    task automatic step_add(input bit value, input real from, input real by, input bit optional);
+        if (step_count == MAX_STEPS) begin
+            fail("too many BIT_INVERT steps pending");
+        end else begin
+            step_value[step_count]    = value;
+            step_optional[step_count] = optional;
+            step_from[step_count]     = from;
+            step_by[step_count]       = by;
+            step_count                = step_count + 1;
+        end
+    endtask
+
+    // setting from C2
+    task automatic invert_released(input bit value);
+        invert_now     = value;
+        step_count     = 0;
+        latest_w       = c2_time;
+        first_bit_from = c2_time + FIRST_BIT_CYCLES * clk_period;
+        core_down      = 1'b0;
+        if (quiet_at < c2_time + REPEAT_LATE + 220.0) begin
+            quiet_at = c2_time + REPEAT_LATE + 220.0;
+        end
+    endtask
+
+    function automatic bit stage_value(input integer stage);
+        return (stage == 0) ? invert_now : step_value[stage - 1];
+    endfunction
+
+    // earliest matching stage
+    task automatic invert_judge(input real started, input bit seen);
+        integer forced;
+        integer pick;
+        integer kept;
+        integer j;
+        bit     searching;
+        forced = 0;
+        for (j = 0; j < step_count; j = j + 1) begin
+            if (!step_optional[j] && step_by[j] <= started) begin
+                forced = j + 1;
+            end
+        end
+        pick      = -1;
+        searching = 1'b1;
+        for (j = forced; j <= step_count && searching; j = j + 1) begin
+            if (j > 0 && step_from[j - 1] > started) begin
+                searching = 1'b0;
+            end else if (stage_value(j) == seen) begin
+                pick      = j;
+                searching = 1'b0;
+            end
+        end
+        if (pick < 0) begin
+            fail($sformatf("bit %0d starting at %0.1f ns, %0.1f ns after the latest W or C2: BIT_INVERT %b, expected %b",
+                           bit_count, started, started - latest_w, seen, stage_value(forced)));
+            pick = forced;
+        end
+        if (seen != invert_now) begin
+            bits_stepped = bits_stepped + 1;
+            if (packet >= 0 && packet < MAX_PKTS) begin
+                packet_steps[packet] = packet_steps[packet] + 1;
+            end
+        end
+        invert_now = seen;
+
+        // drop taken and lapsed steps
+        kept = 0;
+        for (j = pick; j < step_count; j = j + 1) begin
+            if (!(step_optional[j] && step_by[j] <= started)) begin
+                step_value[kept]    = step_value[j];
+                step_optional[kept] = step_optional[j];
+                step_from[kept]     = step_from[j];
+                step_by[kept]       = step_by[j];
+                kept                = kept + 1;
+            end
+        end
+        step_count = kept;
+    endtask
+
+    // Counted at the register clock pins, which in simulation are the
+    // ports, a value sent at S reaches the first bit whose cycle starts at
+    // the ninth clk edge after S, or the tenth when the first edge after S
+    // falls in its capture window, taken here as 1 ns. Both edges lie
+    // inside the 99 to 132 ns after S that the ports allow.
+    localparam real CAPTURE_NS = 1.0;
+
+    task automatic sent_step(input bit value, input real sent, input bit optional);
+        real first_edge;
+        real from;
+        real by;
+        first_edge = clk_period / 2.0 + $ceil((sent - clk_period / 2.0 - 0.001) / clk_period) * clk_period;
+        from       = first_edge + 8.0 * clk_period - 0.5;
+        by         = (first_edge - sent <= CAPTURE_NS) ? from + clk_period : from;
+        check(from > sent + AFTER_S_EARLY && by < sent + AFTER_S_LATE,
+              $sformatf("switch edges %0.1f and %0.1f ns after S", from - sent, by - sent));
+        step_add(value, from, by, optional);
+    endtask
+
+    // single write sent at S
+    task automatic single_step(input bit value, input real w, input real sent, input bit optional);
+        sent_step(value, sent, optional);
+        latest_w      = w;
+        single_from   = sent + AFTER_S_EARLY;
+        single_by     = sent + AFTER_S_LATE;
+        single_inside = 0;
+    endtask
+
+    // bits near the latest window
+    task automatic note_near(input real started, input bit seen, input bit previous);
+        if (started >= single_from - 4.0 * clk_period && started < single_from) begin
+            near_before = near_before + 1;
+        end else if (started >= single_from && started < single_by) begin
+            single_inside = single_inside + 1;
+            check(single_inside == 1, $sformatf("bit %0d is the second to start inside one switch window", bit_count));
+            if (seen == previous) begin
+                near_inside_old = near_inside_old + 1;
+            end else begin
+                near_inside_new = near_inside_new + 1;
+            end
+        end else if (started >= single_by && started < single_by + 4.0 * clk_period) begin
+            near_after = near_after + 1;
+        end
+    endtask
+
+    always @(negedge clk) begin
+        mid_data = bit_data;
+    end
+
+    always @(negedge rst_n) begin
+        if (invert_on) begin
+            core_down  = 1'b1;
+            step_count = 0;
+        end
+    end
+
+    always @(posedge clk) begin
+        real      started;
+        reg [2:0] expected;
+        bit       seen;
+        bit       previous;
+        started     = cycle_start;
+        cycle_start = $realtime;
+        if (invert_on && bit_valid !== 1'b0 && bit_valid !== 1'b1) begin
+            fail("bit_valid unknown");
+        end else if (invert_on && bit_valid === 1'b1) begin
+            if (core_down) begin
+                fail($sformatf("bit %0d at %0.1f ns, with the core reset", bit_count, started));
+            end else if (bit_count >= exp_count) begin
+                fail($sformatf("extra bit %0d, %0d expected", bit_count, exp_count));
+            end else if (bit_data !== 1'b0 && bit_data !== 1'b1) begin
+                fail($sformatf("bit %0d: data unknown", bit_count));
+            end else begin
+                expected = exp_bits[bit_count];
+                seen     = bit_data ^ expected[0];
+                previous = invert_now;
+                check(bit_data === mid_data, $sformatf("bit %0d changed inside its bit_valid cycle", bit_count));
+                check(bit_sop === expected[1] && !expected[2],
+                      $sformatf("bit %0d: sop %b, expected %b", bit_count, bit_sop, expected[1]));
+                check(started > first_bit_from - 0.5,
+                      $sformatf("bit %0d starts %0.1f cycles after C2", bit_count,
+                                (started - c2_time) / clk_period));
+                if (bit_sop === 1'b1) begin
+                    packet = packet + 1;
+                end
+                note_near(started, seen, previous);
+                if (started >= waiting_w + AFTER_W_LATE && started < waiting_by && seen != waiting_value) begin
+                    waited_old = waited_old + 1;
+                end
+                invert_judge(started, seen);
+                if (seen) begin
+                    bits_inverted = bits_inverted + 1;
+                end else begin
+                    bits_plain = bits_plain + 1;
+                end
+
+                // timing and spacing
+                if (timing_mode == TIMING_RECORD) begin
+                    bit_cycle[bit_count] = clk_cycle - stream_cycle;
+                    timing_bits          = bit_count + 1;
+                end else if (timing_mode == TIMING_COMPARE && bit_count < timing_bits) begin
+                    check(clk_cycle - stream_cycle == bit_cycle[bit_count],
+                          $sformatf("bit %0d at cycle %0d of the case, %0d with a steady BIT_INVERT",
+                                    bit_count, clk_cycle - stream_cycle, bit_cycle[bit_count]));
+                end
+                if (bit_count > 0 && clk_cycle - last_bit_cycle < min_bit_gap) begin
+                    min_bit_gap = clk_cycle - last_bit_cycle;
+                end
+                last_bit_cycle = clk_cycle;
+                bit_count      = bit_count + 1;
+            end
+        end
+    end
+
+    // ------------------------------------------------------------------
+    // CTRL writes
+    // ------------------------------------------------------------------
+    // no transfer outstanding from here
+    real quiet_at = 0.0;
+
+    function automatic [31:0] ctrl_word(input bit invert, input bit reserved);
+        reg [31:0] word;
+        word = {28'h0, invert, 3'b111};
+        if (reserved) begin
+            word = word | ($urandom & 32'hffff_fff0);
+        end
+        return word;
+    endfunction
+
+    // STATUS read sampled at edge t
+    task automatic pending_clear_at(input real t, input string what);
+        wait_until(t - HCLK_PERIOD - DRIVE_DELAY - 0.5);
+        bus_expect(A_STATUS, ST_CTRL_PENDING, 32'h0, what);
+    endtask
+
+    // An action writes one to three values, then reads STATUS and CTRL.
+    // The first value is sent at its W+1 and the last within 372 ns of the
+    // first W. A value between them is never delivered.
+    //
+    // The steps go to the monitor before the writes do, because the first
+    // window can open before the queue has ended. No write waits, so each
+    // address phase is sampled one hclk edge after the one before, and the
+    // edges are checked afterwards.
+    bit     action_value [0:3];
+    integer action_gap   [0:3];
+    real    action_w     [0:3];
+
+    task automatic ctrl_action(input integer count, input bit reserved);
+        integer    k;
+        integer    g;
+        integer    index [0:3];
+        reg [31:0] word  [0:3];
+        real       first;
+        real       last_by;
+        wait_until(quiet_at + 0.5);
+        xq_clear();
+        for (k = 0; k < count; k = k + 1) begin
+            word[k]  = ctrl_word(action_value[k], reserved);
+            index[k] = xq_count;
+            xq_write_word(A_CTRL, word[k], R_OKAY);
+            if (k < count - 1) begin
+                for (g = 0; g < action_gap[k]; g = g + 1) begin
+                    xq_push(1'b1, 1'b0, T_IDLE, 3'd2, A_CTRL, 32'h0, R_OKAY);
+                end
+            end
+        end
+        xq_read(A_STATUS, R_OKAY);
+        xq_read(A_CTRL, R_OKAY);
+
+        // steps of the first and the last write
+        first = hclk_edge_after($realtime) + HCLK_PERIOD;
+        for (k = 0; k < count; k = k + 1) begin
+            action_w[k] = first + (index[k] + 1) * HCLK_PERIOD;
+        end
+        if (count == 1) begin
+            single_step(action_value[0], action_w[0], action_w[0] + HCLK_PERIOD, 1'b0);
+            quiet_at = action_w[0] + PENDING_LATE;
+        end else begin
+            sent_step(action_value[0], action_w[0] + HCLK_PERIOD, 1'b0);
+            last_by = action_w[0] + WAITING_LATE;
+            if (last_by < action_w[count - 1] + AFTER_W_LATE) begin
+                last_by = action_w[count - 1] + AFTER_W_LATE;
+            end
+            step_add(action_value[count - 1], action_w[count - 1] + AFTER_W_EARLY, last_by, 1'b0);
+            waiting_w     = action_w[count - 1];
+            latest_w      = action_w[0];
+            waiting_by    = last_by;
+            waiting_value = action_value[count - 1];
+            quiet_at      = action_w[0] + 2.0 * PENDING_LATE;
+        end
+
+        bus_run();
+        for (k = 0; k < count; k = k + 1) begin
+            check(xr_sample[index[k]] + HCLK_PERIOD > action_w[k] - 0.5 &&
+                  xr_sample[index[k]] + HCLK_PERIOD < action_w[k] + 0.5,
+                  $sformatf("CTRL write %0d of %0d sampled at %0.1f ns, %0.1f ns expected",
+                            k + 1, count, xr_sample[index[k]], action_w[k] - HCLK_PERIOD));
+        end
+        check((xr_rdata[xq_count - 2] & ST_CTRL_PENDING) != 0,
+              $sformatf("CTRL_PENDING clear in the data phase of writing 0x%08h", word[count - 1]));
+        check(xr_rdata[xq_count - 1] == {28'h0, word[count - 1][3:0]},
+              $sformatf("CTRL read 0x%08h after writing 0x%08h", xr_rdata[xq_count - 1], word[count - 1]));
+        pending_clear_at(quiet_at, $sformatf("CTRL_PENDING after writing 0x%08h", word[count - 1]));
+    endtask
+
+    task automatic ctrl_write(input bit invert);
+        action_value[0] = invert;
+        ctrl_action(1, 1'b0);
+    endtask
+
+    // ------------------------------------------------------------------
+    // Cases and resets
+    // ------------------------------------------------------------------
+    // case from its start, CTRL kept
+    task automatic invert_case(input string name, input [31:0] irq_mask);
+        load_case(name);
+        ctrl_kept = 1'b1;
+        case_mask = irq_mask;
+        start_go  = 1'b1;
+        wait (!start_go);
+        ctrl_kept    = 1'b0;
+        bits_mode    = BITS_OFF;
+        packet       = -1;
+        invert_on    = 1'b1;
+        stream_cycle = clk_cycle;
+        play_go      = 1'b1;
+    endtask
+
+    task automatic invert_bits_done();
+        wait (!play_go);
+        wait_bits_done(3000, run_cycles + 20000);
+    endtask
+
+    task automatic invert_case_end(input [31:0] irq_mask);
+        invert_bits_done();
+        case_mask = irq_mask;
+        end_go    = 1'b1;
+        wait (!end_go);
+    endtask
+
+    // core reset, input stopped
+    task automatic core_cut();
+        core_assert_after_hclk();
+        play_stop = 1'b1;
+        wait (!play_go);
+        play_stop = 1'b0;
+    endtask
+
+    // first bits, then a core reset
+    task automatic invert_prefix(input string name, input integer bits);
+        invert_case(name, 32'h0);
+        wait (bit_count >= bits);
+        core_cut();
+    endtask
+
+    // fabric reset, CTRL read at E1
+    task automatic fabric_cut(output real e1);
+        @(posedge hclk);
+        #(7.0);
+        hresetn = 1'b0;
+        hclk_wait(4);
+        xq_clear();
+        xq_read(A_CTRL, R_OKAY);
+        release_hresetn = 1'b1;
+        bus_run();
+        e1 = xr_sample[0];
+        check(xr_rdata[0] == CTRL_DEFAULT, $sformatf("CTRL at E1 read 0x%08h", xr_rdata[0]));
+        quiet_at = e1 + 5.0 * HCLK_PERIOD;
+    endtask
+
+    task automatic invert_report(input string what);
+        $display("%s: %0d bits plain, %0d inverted, %0d changes of BIT_INVERT seen", what, bits_plain,
+                 bits_inverted, bits_stepped);
+        $display("%s: bits starting after the S of a single write: %0d in the four cycles before 99 ns, %0d from 99 to 132 ns (%0d old, %0d new), %0d in the four cycles from 132 ns",
+                 what, near_before, near_inside_old + near_inside_new, near_inside_old, near_inside_new, near_after);
+    endtask
+
+    // ------------------------------------------------------------------
+    // invert_switch
+    // ------------------------------------------------------------------
+    // The workload with BIT_INVERT set throughout, then again with CTRL
+    // written every 16 to 48 bits. Each bit is compared with the model,
+    // and its cycle with that of the first pass.
+    localparam integer ACTION_KINDS = 8;
+
+    // one CTRL action
+    task automatic switch_action(input integer kind);
+        bit now;
+        now = (step_count > 0) ? step_value[step_count - 1] : invert_now;
+        action_gap[0] = 0;
+        action_gap[1] = 0;
+        case (kind % ACTION_KINDS)
+            1: begin
+                action_value[0] = !now;
+                action_value[1] = now;
+                action_value[2] = !now;
+                ctrl_action(3, 1'b1);
+            end
+            3: begin
+                action_value[0] = !now;
+                action_value[1] = now;
+                ctrl_action(2, 1'b1);
+            end
+            5: begin
+                action_value[0] = !now;
+                action_value[1] = now;
+                action_gap[0]   = 1 + $urandom_range(5);
+                ctrl_action(2, 1'b1);
+            end
+            7: begin
+                action_value[0] = now;
+                action_value[1] = !now;
+                action_value[2] = now;
+                ctrl_action(3, 1'b1);
+            end
+            default: begin
+                action_value[0] = !now;
+                ctrl_action(1, 1'b1);
+            end
+        endcase
+    endtask
+
+    task automatic run_invert_switch();
+        integer k;
+        integer pass;
+        integer target;
+        integer kind;
+        invert_on = 1'b1;
+        ctrl_write(1'b1);
+        kind = 0;
+        for (pass = 0; pass < 2; pass = pass + 1) begin
+            if (pass == 1) begin
+                core_reset_between();
+                invert_released(1'b1);
+            end
+            monitor_clear();
+            timing_mode = (pass == 0) ? TIMING_RECORD : TIMING_COMPARE;
+            invert_case("workload", IRQ_DONE);
+            fork
+                begin
+                    invert_bits_done();
+                    isr_stop = 1'b1;
+                end
+                isr_loop();
+                begin
+                    wait (bit_count >= 8);
+                    while (pass == 1 && bit_count < exp_count - 60) begin
+                        target = bit_count + 16 + $urandom_range(32);
+                        wait (bit_count >= target);
+                        clk_wait($urandom_range(7));
+                        ahb_acquire();
+                        switch_action(kind);
+                        ahb_release();
+                        kind = kind + 1;
+                    end
+                end
+            join
+            case_mask = IRQ_DONE;
+            end_go    = 1'b1;
+            wait (!end_go);
+            check(done_events == pin_sops, $sformatf("%0d packets, %0d weights ready", pin_sops, done_events));
+            if (pass == 0) begin
+                check(bits_plain == 0 && bits_inverted == exp_count,
+                      $sformatf("%0d of %0d bits inverted with BIT_INVERT set", bits_inverted, exp_count));
+                invert_report("steady");
+            end
+        end
+        timing_mode = TIMING_OFF;
+        invert_on   = 1'b0;
+
+        // switches in every packet
+        for (k = 0; k <= packet && k < MAX_PKTS; k = k + 1) begin
+            check(packet_steps[k] >= 3, $sformatf("packet %0d saw %0d changes of BIT_INVERT", k, packet_steps[k]));
+        end
+        $display("switching: %0d CTRL actions, %0d bits 152 ns or more after the W of a waiting write still carried the setting before it",
+                 kind, waited_old);
+        check(near_before > 0 && near_inside_old > 0 && near_inside_new > 0 && near_after > 0,
+              "a part of the switch window saw no bit");
+        check(waited_old > 0, "no bit seen between a waiting write's 152 ns and its 372 ns bound");
+        invert_report("switching");
+    endtask
+
+    // ------------------------------------------------------------------
+    // invert_readback
+    // ------------------------------------------------------------------
+    localparam integer READBACK_WORDS = 12;
+    localparam [31:0] READBACK [0:READBACK_WORDS-1] = '{
+        32'h0000_0008, 32'h0000_000f, 32'hffff_ffff, 32'h0000_0000,
+        32'h0000_0010, 32'hffff_fff7, 32'h0000_000b, 32'hffff_fff0,
+        32'h0000_000d, 32'h8000_0008, 32'h0000_0006, 32'h0000_0007};
+
+    task automatic run_invert_readback();
+        integer k;
+        real    e1;
+        bus_expect(A_CTRL, 32'hffff_ffff, CTRL_DEFAULT, "CTRL after both resets");
+
+        // read in and after the data phase
+        for (k = 0; k < READBACK_WORDS; k = k + 1) begin
+            xq_clear();
+            xq_write_word(A_CTRL, READBACK[k], R_OKAY);
+            xq_read(A_CTRL, R_OKAY);
+            xq_read(A_ID, R_OKAY);
+            xq_read(A_CTRL, R_OKAY);
+            bus_run();
+            check(xr_rdata[1] == {28'h0, READBACK[k][3:0]} && xr_rdata[3] == xr_rdata[1],
+                  $sformatf("CTRL read 0x%08h and 0x%08h after writing 0x%08h",
+                            xr_rdata[1], xr_rdata[3], READBACK[k]));
+            hclk_wait(12);
+        end
+
+        // through a core and a fabric reset
+        xq_clear();
+        xq_write_word(A_CTRL, 32'hffff_ffff, R_OKAY);
+        bus_run();
+        hclk_wait(12);
+        core_assert_after_hclk();
+        hclk_wait(8);
+        bus_expect(A_CTRL, 32'hffff_ffff, 32'h0000_000f, "CTRL in core reset");
+        bus_expect(A_STATUS, ST_CORE_RESET, ST_CORE_RESET, "STATUS in core reset");
+        core_release_clean();
+        clk_wait(60);
+        bus_expect(A_CTRL, 32'hffff_ffff, 32'h0000_000f, "CTRL after the core reset");
+        fabric_cut(e1);
+        bus_expect(A_CTRL, 32'hffff_ffff, CTRL_DEFAULT, "CTRL after a fabric reset");
+        $display("readback: %0d words, then a core reset and a fabric reset", READBACK_WORDS);
+    endtask
+
+    // ------------------------------------------------------------------
+    // invert_resets
+    // ------------------------------------------------------------------
+    localparam integer PREFIX_BITS = 24;
+
+    task automatic run_invert_resets();
+        integer k;
+        integer target;
+        real    e1;
+        real    fall;
+        real    h1;
+        real    w;
+        bit     value;
+        bit     either;
+        string  note;
+        monitor_clear();
+        invert_on = 1'b1;
+
+        // core reset alone
+        ctrl_write(1'b1);
+        invert_case("gaps", 32'h0);
+        wait (bit_count >= exp_count / 3);
+        check(play_busy, "input ended before the core reset");
+        core_cut();
+        $display("core reset after %0d of %0d bits", bit_count, exp_count);
+        hclk_wait(8);
+        bus_expect(A_CTRL, 32'hffff_ffff, 32'h0000_000f, "CTRL in core reset");
+        core_release_clean();
+        invert_released(1'b1);
+        clk_wait(60);
+        bus_expect(A_STATUS, ST_CORE_RESET | ST_CTRL_PENDING, 32'h0, "STATUS after the core reset");
+
+        // fabric reset alone
+        invert_case("odd", 32'h0);
+        wait (bit_count >= exp_count / 4);
+        fabric_cut(e1);
+        target = bit_count + 60;
+        wait (bit_count >= target);
+        check(invert_now == 1'b1, "BIT_INVERT lost in a fabric reset");
+        ctrl_write(1'b0);
+
+        // fabric resets during a transfer
+        for (k = 0; k < 6; k = k + 1) begin
+            target = bit_count + 30;
+            wait (bit_count >= target);
+            wait_until(quiet_at);
+            value = !invert_now;
+            xq_clear();
+            xq_write_word(A_CTRL, ctrl_word(value, 1'b0), R_OKAY);
+            bus_run();
+            w = xr_sample[0] + HCLK_PERIOD;
+            hclk_wait(k);
+            #(6.0);
+            fall = $realtime;
+            single_step(value, w, w + HCLK_PERIOD, fall < w + 100.0);
+            fabric_cut(e1);
+            target = bit_count + 10;
+            wait (bit_count >= target);
+            $display("fabric reset %0.1f ns after W: BIT_INVERT %b", fall - w, invert_now);
+            ctrl_write(!invert_now);
+        end
+        invert_case_end(32'h0);
+
+        // write in core reset
+        ctrl_write(1'b1);
+        core_cut();
+        xq_clear();
+        xq_write_word(A_CTRL, CTRL_DEFAULT, R_OKAY);
+        bus_run();
+        hclk_wait(16);
+        bus_expect(A_STATUS, ST_CTRL_PENDING, ST_CTRL_PENDING, "CTRL_PENDING with the core in reset");
+        core_release_clean();
+        invert_released(1'b0);
+        invert_prefix("odd", PREFIX_BITS);
+
+        // fabric reset, then core reset
+        core_release_clean();
+        invert_released(1'b0);
+        ctrl_write(1'b1);
+        invert_case("odd", 32'h0);
+        wait (bit_count >= PREFIX_BITS);
+        fabric_cut(e1);
+        target = bit_count + 10;
+        wait (bit_count >= target);
+        check(invert_now == 1'b1, "BIT_INVERT lost in a fabric reset");
+        core_cut();
+        hclk_wait(8);
+        core_release_clean();
+        invert_released(1'b0);
+        clk_wait(60);
+        bus_expect(A_CTRL, 32'hffff_ffff, CTRL_DEFAULT, "CTRL after both resets");
+        bus_expect(A_STATUS, ST_CTRL_PENDING, 32'h0, "CTRL_PENDING with nothing to repeat");
+        invert_prefix("odd", PREFIX_BITS);
+
+        // Fabric reset at Hk after C2. Before H4 the repeat is not yet
+        // sent, and 300 ns after C2 the core has taken it.
+        for (k = 1; k <= 16; k = k + ((k < 8) ? 1 : 8)) begin
+            core_release_clean();
+            invert_released(1'b0);
+            ctrl_write(1'b1);
+            core_cut();
+            hclk_wait(8);
+            core_release_clean();
+            h1 = hclk_edge_after(c2_time);
+            wait_until(h1 + (k - 1) * HCLK_PERIOD);
+            #(7.0);
+            fall = $realtime;
+            hresetn = 1'b0;
+            either  = fall > h1 + 3.0 * HCLK_PERIOD && fall < c2_time + REPEAT_LATE;
+            invert_released(fall >= c2_time + REPEAT_LATE);
+            if (either) begin
+                step_add(1'b1, c2_time, c2_time + REPEAT_LATE + 4.0 * clk_period, 1'b1);
+            end
+            hclk_wait(4);
+            xq_clear();
+            xq_read(A_CTRL, R_OKAY);
+            release_hresetn = 1'b1;
+            bus_run();
+            check(xr_rdata[0] == CTRL_DEFAULT, $sformatf("CTRL at E1 read 0x%08h", xr_rdata[0]));
+            quiet_at = xr_sample[0] + 5.0 * HCLK_PERIOD;
+            invert_prefix("odd", PREFIX_BITS);
+            note = (fall >= c2_time + REPEAT_LATE) ? "1 required" : "0 required";
+            if (either) begin
+                note = "either allowed";
+            end
+            $display("fabric reset at H%0d after C2 (%0.1f ns): BIT_INVERT %b, %s", k, fall - c2_time,
+                     invert_now, note);
+        end
+        core_release_clean();
+        invert_on = 1'b0;
+        invert_report("resets");
+    endtask
+
+    // ------------------------------------------------------------------
+    // invert_first_access
+    // ------------------------------------------------------------------
+    // CTRL reads at E1 up to a write at E(at)
+    task automatic first_access_fabric(input integer at);
+        real    e1;
+        real    w;
+        real    sent;
+        integer k;
+        bit     value;
+        value = !invert_now;
+        @(posedge hclk);
+        #(7.0);
+        hresetn = 1'b0;
+        hclk_wait(4);
+        xq_clear();
+        for (k = 1; k < at; k = k + 1) begin
+            xq_read(A_CTRL, R_OKAY);
+        end
+        xq_write_word(A_CTRL, ctrl_word(value, 1'b1), R_OKAY);
+        xq_read(A_CTRL, R_OKAY);
+        release_hresetn = 1'b1;
+        bus_run();
+        e1   = xr_sample[0];
+        w    = xr_sample[at - 1] + HCLK_PERIOD;
+        sent = w + HCLK_PERIOD;
+        if (sent < e1 + 5.0 * HCLK_PERIOD) begin
+            sent = e1 + 5.0 * HCLK_PERIOD;
+        end
+        single_step(value, w, sent, 1'b0);
+        check(edge_index(xr_sample[at - 1], e1) == at - 1,
+              $sformatf("write meant for E%0d sampled at E%0d", at, edge_index(xr_sample[at - 1], e1) + 1));
+        for (k = 0; k < at - 1; k = k + 1) begin
+            check(xr_rdata[k] == CTRL_DEFAULT, $sformatf("CTRL at E%0d read 0x%08h", k + 1, xr_rdata[k]));
+        end
+        check(xr_rdata[at] == ctrl_word(value, 1'b0),
+              $sformatf("CTRL read 0x%08h after a write at E%0d", xr_rdata[at], at));
+        quiet_at = sent + 220.0;
+        pending_clear_at(quiet_at, $sformatf("CTRL_PENDING after a write at E%0d", at));
+        $display("write at E%0d after a fabric reset, switch as for a send at E%0d", at, edge_index(sent, e1) + 1);
+    endtask
+
+    // rst_n released so that C2 lies 3 ns or more from any hclk edge,
+    // with a CTRL write sampled at H1 and a read at H2
+    task automatic first_access_core(input bit value);
+        real c2;
+        real h1;
+        real offset;
+        bit  placed;
+        placed = 1'b0;
+        while (!placed) begin
+            @(posedge clk);
+            c2     = $realtime + 4.0 * clk_period;
+            offset = (c2 - HCLK_PHASE - HCLK_PERIOD / 2.0) / HCLK_PERIOD;
+            offset = (offset - $floor(offset)) * HCLK_PERIOD;
+            placed = (offset > 3.0) && (offset < HCLK_PERIOD - 3.0);
+        end
+        h1 = hclk_edge_after(c2);
+        fork
+            begin
+                #(2.5 * clk_period);
+                rst_n   = 1'b1;
+                c2_time = c2;
+            end
+            begin
+                wait_until(h1 - 2.0 * HCLK_PERIOD + DRIVE_DELAY + 0.5);
+                xq_clear();
+                xq_write_word(A_CTRL, ctrl_word(value, 1'b0), R_OKAY);
+                xq_read(A_CTRL, R_OKAY);
+                bus_run();
+            end
+        join
+        invert_released(value);
+        check(edge_index(xr_sample[0], h1) == 0,
+              $sformatf("write meant for H1 after C2 sampled at H%0d", edge_index(xr_sample[0], h1) + 1));
+        check(xr_rdata[1] == ctrl_word(value, 1'b0),
+              $sformatf("CTRL read 0x%08h at H2 after a write at H1", xr_rdata[1]));
+        clk_wait(60);
+        bus_expect(A_STATUS, ST_CTRL_PENDING, 32'h0, "CTRL_PENDING after a write at H1");
+    endtask
+
+    task automatic run_invert_first_access();
+        integer k;
+        integer target;
+        monitor_clear();
+        invert_on = 1'b1;
+
+        // writes at E1 to E5 while bits flow
+        invert_case("gaps", 32'h0);
+        for (k = 1; k <= 5; k = k + 1) begin
+            target = bit_count + 120;
+            wait (bit_count >= target);
+            first_access_fabric(k);
+        end
+        invert_case_end(32'h0);
+
+        // write at H1 after C2
+        for (k = 0; k < 2; k = k + 1) begin
+            if (k > 0) begin
+                core_release_clean();
+                invert_released(1'b0);
+            end
+            ctrl_write(k == 0);
+            core_cut();
+            hclk_wait(8);
+            first_access_core(k != 0);
+            invert_prefix("odd", PREFIX_BITS);
+        end
+
+        invert_report("first access");
+
+        // both resets, write at E1
+        @(posedge hclk);
+        #(7.0);
+        hresetn = 1'b0;
+        hclk_wait(4);
+        xq_clear();
+        xq_write_word(A_CTRL, CTRL_DEFAULT | CTRL_INVERT, R_OKAY);
+        xq_read(A_CTRL, R_OKAY);
+        xq_read(A_STATUS, R_OKAY);
+        release_hresetn = 1'b1;
+        bus_run();
+        check(xr_rdata[1] == (CTRL_DEFAULT | CTRL_INVERT), $sformatf("CTRL at E2 read 0x%08h", xr_rdata[1]));
+        check((xr_rdata[2] & (ST_CORE_RESET | ST_CTRL_PENDING)) == (ST_CORE_RESET | ST_CTRL_PENDING),
+              $sformatf("STATUS 0x%08h with a write waiting for the core", xr_rdata[2]));
+        hclk_wait(16);
+        bus_expect(A_STATUS, ST_CTRL_PENDING, ST_CTRL_PENDING, "CTRL_PENDING past E6 in core reset");
+        core_release_clean();
+        invert_released(1'b1);
+        clk_wait(60);
+        bus_expect(A_STATUS, ST_CORE_RESET | ST_CTRL_PENDING, 32'h0, "STATUS after the core's release");
+        monitor_clear();
+        invert_case("odd", 32'h0);
+        invert_case_end(32'h0);
+        check(bits_plain == 0, $sformatf("%0d bits plain after a write at E1 in core reset", bits_plain));
+        invert_on = 1'b0;
+        $display("write at E1 in core reset: %0d of %0d bits inverted", bits_inverted, exp_count);
+    endtask

// ---------------------------------------------------------------------------
// cdc_word_reset_tb.v   Held word across a source reset
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module cdc_word_reset_tb;

    // 0: CTRL, fabric to core; 1: status snapshot, core to fabric
    parameter CROSSING = 0;

    localparam         W     = CROSSING ? 97 : 3;
    localparam [W-1:0] RESET = CROSSING ? {W{1'b0}} : {W{1'b1}};

    localparam real CLK_HALF    = 6.41;
    localparam real HCLK_HALF   = 10.0;
    localparam real HCLK_PHASE  = 3.7;
    localparam real SRC_PERIOD  = CROSSING ? 2.0 * CLK_HALF : 2.0 * HCLK_HALF;
    localparam real DST_PERIOD  = CROSSING ? 2.0 * HCLK_HALF : 2.0 * CLK_HALF;

    localparam SPAN   = 200;
    localparam STALES = 2;
    localparam SETTLE = 5;
    localparam BINS   = 8;
    localparam LOG    = 4096;
    localparam SHOWN  = 12;

    // ------------------------------------------------------------------
    // Clocks and the unit
    // ------------------------------------------------------------------
    reg clk  = 1'b0;
    reg hclk = 1'b0;

    initial begin
        forever #(CLK_HALF) clk = ~clk;
    end

    initial begin
        #(HCLK_PHASE);
        forever #(HCLK_HALF) hclk = ~hclk;
    end

    wire src_clk = CROSSING ? clk : hclk;
    wire dst_clk = CROSSING ? hclk : clk;

    reg          src_rst_n = 1'b0;
    reg          dst_rst_n = 1'b0;
    reg          src_quiet = 1'b1;
    reg          src_send  = 1'b0;
    reg  [W-1:0] src_word  = RESET;
    wire         src_accept;
    wire         src_busy;
    wire [W-1:0] dst_word;
    wire         dst_load;
    wire         source_up;
    wire         dst_quiet;
    wire         dst_clear;

    fde_cdc_word #(.W(W), .RESET(RESET)) dut (
        .src_clk    (src_clk),
        .src_rst_n  (src_rst_n),
        .src_quiet  (src_quiet),
        .src_send   (src_send),
        .src_word   (src_word),
        .src_accept (src_accept),
        .src_busy   (src_busy),
        .dst_clk    (dst_clk),
        .dst_rst_n  (dst_rst_n),
        .dst_quiet  (dst_quiet),
        .dst_clear  (dst_clear),
        .dst_word   (dst_word),
        .dst_load   (dst_load)
    );

    // The destination learns of the source reset through its own flag, as
    // in the block. The status copies are also cleared by it.
    fde_reset_flag u_dst_flag (
        .clk         (dst_clk),
        .rst_n       (dst_rst_n),
        .other_rst_n (src_rst_n),
        .test_mode   (1'b0),
        .other_up    (source_up),
        .settling    (),
        .quiet       (dst_quiet)
    );

    assign dst_clear = CROSSING ? ~source_up : 1'b0;

    // ------------------------------------------------------------------
    // Checks and counters
    // ------------------------------------------------------------------
    integer trial  = 0;
    integer failed = 0;
    integer stale  = 1;
    real    delay  = 0.0;

    localparam HELD     = 0;
    localparam UNSENT   = 1;
    localparam RECOVERY = 2;
    localparam COVERAGE = 3;
    localparam CHECKS   = 4;

    integer misses [0:CHECKS-1];
    integer kind;

    initial begin
        for (kind = 0; kind < CHECKS; kind = kind + 1) begin
            misses[kind] = 0;
        end
    end

    task miss;
        input integer check;
        begin
            failed = failed + 1;
            misses[check] = misses[check] + 1;
        end
    endtask

    function shown;
        input integer check;
        begin
            shown = misses[check] <= SHOWN;
        end
    endfunction

    task trial_name;
        begin
            $write("trial %0d (src_rst_n fell %0.3f ns after an accept, inputs stale for %0d edges)",
                   trial, delay, stale);
        end
    endtask

    // ------------------------------------------------------------------
    // Words sent
    // ------------------------------------------------------------------
    // A word is sent at an edge that finds src_accept high while
    // src_rst_n is high. The log is read before the edge's updates.
    reg [W-1:0] sent_log [0:LOG-1];
    integer     sent_count = 0;
    real        accept_time = 0.0;

    always @(posedge src_clk) begin
        if (src_rst_n === 1'b1 && src_accept === 1'b1) begin
            sent_log[sent_count % LOG] = src_word;
            sent_count  = sent_count + 1;
            accept_time = $realtime;
        end
    end

    function sent;
        input [W-1:0] word;
        integer index;
        begin
            sent = 1'b0;
            for (index = 0; index < sent_count && index < LOG; index = index + 1) begin
                if (sent_log[index] === word) begin
                    sent = 1'b1;
                end
            end
        end
    endfunction

    // ------------------------------------------------------------------
    // Held word and destination copy
    // ------------------------------------------------------------------
    reg started = 1'b0;

    always @(dut.held_q) begin
        if (started && src_rst_n === 1'b0) begin
            miss(HELD);
            if (shown(HELD)) begin
                $write("FAIL held: held word changed to 0x%h while src_rst_n was low, ", dut.held_q);
                trial_name;
                $display("");
            end
        end
    end

    always @(dst_word) begin
        if (started && dst_word !== RESET && !sent(dst_word)) begin
            miss(UNSENT);
            if (shown(UNSENT)) begin
                $write("FAIL unsent: destination took 0x%h, which was never sent, ", dst_word);
                trial_name;
                $display("");
            end
        end
    end

    // ------------------------------------------------------------------
    // Coverage of the fall
    // ------------------------------------------------------------------
    // Phase bins of the fall against both clocks, falls with a transfer in
    // flight, and copies taken after the fall before the flag caught up.
    real    src_edge_time = 0.0;
    real    dst_edge_time = 0.0;
    reg     falling       = 1'b0;
    integer in_flight     = 0;
    integer early_copies  = 0;
    integer copy_trial    = -1;
    integer src_bins [0:BINS-1];
    integer dst_bins [0:BINS-1];

    initial begin
        for (kind = 0; kind < BINS; kind = kind + 1) begin
            src_bins[kind] = 0;
            dst_bins[kind] = 0;
        end
    end

    always @(posedge src_clk) begin
        src_edge_time = $realtime;
    end

    always @(posedge dst_clk) begin
        dst_edge_time = $realtime;
        if (falling && dst_load === 1'b1 && copy_trial != trial) begin
            early_copies = early_copies + 1;
            copy_trial   = trial;
        end
    end

    // ------------------------------------------------------------------
    // Source stimulus
    // ------------------------------------------------------------------
    // Every accept is followed by a new word, and src_send stays high, so
    // a word always waits while a transfer is in flight.
    integer     word_count = 0;
    integer     seen_count;
    reg [W-1:0] unsent;

    function [W-1:0] word_value;
        input integer number;
        begin
            if (CROSSING) begin
                word_value = {$random, $random, $random, $random};
                word_value[W-1] = 1'b0;
            end else begin
                // never 0x7, the reset value, nor 0x4, the unsent word
                case (number % 6)
                    0: word_value = 3'b001;
                    1: word_value = 3'b010;
                    2: word_value = 3'b011;
                    3: word_value = 3'b101;
                    4: word_value = 3'b110;
                    default: word_value = 3'b000;
                endcase
            end
        end
    endfunction

    function [W-1:0] unsent_value;
        input integer number;
        begin
            // a sent status word clears its top bit, the unsent word sets it
            if (CROSSING) begin
                unsent_value = {$random, $random, $random, $random};
                unsent_value[W-1] = 1'b1;
            end else begin
                unsent_value = 3'b100;
            end
        end
    endfunction

    task next_word;
        begin
            src_word   = word_value(word_count);
            word_count = word_count + 1;
        end
    endtask

    // one src_clk edge, the inputs then changed 0.1 ns after it
    task src_step;
        begin
            @(posedge src_clk);
            #0.1;
            if (src_rst_n && sent_count != seen_count) begin
                seen_count = sent_count;
                if (src_send) begin
                    next_word;
                end
            end
        end
    endtask

    task wait_accept;
        integer tries;
        integer start_count;
        begin
            tries = 0;
            start_count = sent_count;
            seen_count = sent_count;
            src_step;
            while (sent_count == start_count && tries < 100) begin
                src_step;
                tries = tries + 1;
            end
            if (tries >= 100) begin
                miss(RECOVERY);
                $write("FAIL recovery: no accept within 100 edges, ");
                trial_name;
                $display("");
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Trials
    // ------------------------------------------------------------------
    real        fall_time;
    real        bin_phase;
    reg [W-1:0] last_word;

    initial begin
        #100;
        dst_rst_n = 1'b1;
        #37.3;
        src_rst_n = 1'b1;
        repeat (SETTLE + 3) @(posedge src_clk);
        #0.1;
        src_quiet  = 1'b0;
        seen_count = sent_count;
        #300;
        started = 1'b1;

        for (trial = 0; trial < SPAN * STALES; trial = trial + 1) begin
            delay = 0.355 + 0.9 * (trial % SPAN);
            stale = 1 + trial / SPAN;

            // a transfer starts, and the next word waits behind it
            src_send = 1'b1;
            next_word;
            wait_accept;
            fall_time = accept_time + delay;
            while ($realtime + SRC_PERIOD < fall_time) begin
                src_step;
            end
            #(fall_time - $realtime);

            // The source's send flag, its settle register and the word come
            // from flops outside the unit whose reset arrives a little later
            // than src_rst_n, by the skew of the reset tree. They are held
            // at their running values, with the word at one never sent, for
            // the first edges of the reset.
            unsent = unsent_value(trial);
            if (src_busy) begin
                in_flight = in_flight + 1;
            end
            bin_phase = (fall_time - src_edge_time) / SRC_PERIOD;
            src_bins[$rtoi(bin_phase * BINS) % BINS] = src_bins[$rtoi(bin_phase * BINS) % BINS] + 1;
            bin_phase = (fall_time - dst_edge_time) / DST_PERIOD;
            dst_bins[$rtoi(bin_phase * BINS) % BINS] = dst_bins[$rtoi(bin_phase * BINS) % BINS] + 1;
            src_rst_n = 1'b0;
            src_word  = unsent;
            falling   = 1'b1;
            repeat (stale) begin
                @(posedge src_clk);
                #0.1;
            end
            src_send  = 1'b0;
            src_quiet = 1'b1;
            src_word  = RESET;

            // release at a phase of its own, then the settle edges
            #(40.005 + 7.3 * (trial % 9));
            falling   = 1'b0;
            src_rst_n = 1'b1;
            repeat (SETTLE) begin
                @(posedge src_clk);
                #0.1;
            end
            src_quiet  = 1'b0;
            seen_count = sent_count;

            // one word sent alone must arrive
            #100;
            src_send = 1'b1;
            next_word;
            last_word = src_word;
            wait_accept;
            src_send = 1'b0;
            #300;
            if (dst_word !== last_word) begin
                miss(RECOVERY);
                if (shown(RECOVERY)) begin
                    $write("FAIL recovery: destination holds 0x%h, not 0x%h sent after the reset, ", dst_word, last_word);
                    trial_name;
                    $display("");
                end
            end
        end

        // coverage
        for (kind = 0; kind < BINS; kind = kind + 1) begin
            if (src_bins[kind] == 0 || dst_bins[kind] == 0) begin
                miss(COVERAGE);
                $display("FAIL coverage: no fall in phase bin %0d of %0d of the source or destination clock", kind, BINS);
            end
        end
        if (in_flight == 0 || early_copies == 0) begin
            miss(COVERAGE);
            $display("FAIL coverage: %0d falls with a transfer in flight, %0d copies before the flag caught up",
                     in_flight, early_copies);
        end

        $display("info crossing %0s, %0d bits, source period %0.2f ns, destination period %0.2f ns",
                 CROSSING ? "status" : "CTRL", W, SRC_PERIOD, DST_PERIOD);
        $display("info %0d falls with a transfer in flight, %0d with a copy before the flag caught up",
                 in_flight, early_copies);
        $display("info misses: held %0d, unsent %0d, recovery %0d, coverage %0d",
                 misses[HELD], misses[UNSENT], misses[RECOVERY], misses[COVERAGE]);
        $display("%0d trials, %0d words sent, %0d failed", trial, sent_count, failed);
        if (failed == 0) begin
            $display("PASS cdc_word_reset_tb %0s", CROSSING ? "status" : "ctrl");
        end else begin
            $display("FAIL cdc_word_reset_tb %0s", CROSSING ? "status" : "ctrl");
        end
        $finish;
    end

    // watchdog
    initial begin
        #2_000_000;
        $display("FAIL watchdog in trial %0d", trial);
        $finish;
    end

endmodule

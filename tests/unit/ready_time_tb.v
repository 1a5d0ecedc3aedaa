// ---------------------------------------------------------------------------
// ready_time_tb.v   Longest estimator ready time over start phases
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module ready_time_tb;

    parameter NP_TAPS = 1;
    parameter TIMEOUT = 8000;

    localparam real CLK_HALF   = 6.41;
    localparam real HCLK_HALF  = 10.0;
    localparam real HCLK_PHASE = 3.7;

    // first packet of FIRST_BASE + phase samples, phases over one block step
    localparam FIRST_BASE   = 576;
    localparam PHASES       = 192;
    localparam THIRD_LENGTH = 1200;
    localparam CUT_LOW      = 256;
    localparam CUT_HIGH     = 1279;
    localparam SHOWN        = 12;

    // ------------------------------------------------------------------
    // Clocks and the block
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

    reg         rst_n     = 1'b0;
    reg         hresetn   = 1'b0;
    reg         smp_valid = 1'b0;
    reg         smp_sop   = 1'b0;
    reg  [11:0] smp_i     = 12'd0;
    reg  [11:0] smp_q     = 12'd0;
    wire        bit_valid;
    wire        bit_data;
    wire        bit_sop;
    wire [31:0] hrdata;
    wire        hreadyout;
    wire        hresp;
    wire        irq;
    wire [7:0]  scan_out;

    fde #(.NP_TAPS(NP_TAPS)) dut (
        .clk       (clk),
        .smp_valid (smp_valid),
        .smp_sop   (smp_sop),
        .smp_i     (smp_i),
        .smp_q     (smp_q),
        .bit_valid (bit_valid),
        .bit_data  (bit_data),
        .bit_sop   (bit_sop),
        .hclk      (hclk),
        .hresetn   (hresetn),
        .hsel      (1'b0),
        .hwrite    (1'b0),
        .hready    (1'b1),
        .haddr     (12'd0),
        .htrans    (2'b00),
        .hsize     (3'd2),
        .hwdata    (32'd0),
        .hrdata    (hrdata),
        .hreadyout (hreadyout),
        .hresp     (hresp),
        .irq       (irq),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .test_mode (1'b0),
        .scan_in   (8'd0),
        .scan_out  (scan_out)
    );

    // ------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------
    integer period;
    integer limit;
    integer expected;
    integer phase_first;
    integer phase_last;
    integer phase_step;
    integer seed;

    initial begin
        if (!$value$plusargs("period=%d", period))           period      = 2;
        if (!$value$plusargs("limit=%d", limit))             limit       = 1400;
        if (!$value$plusargs("expect=%d", expected))         expected    = -1;
        if (!$value$plusargs("phase_first=%d", phase_first)) phase_first = 0;
        if (!$value$plusargs("phase_last=%d", phase_last))   phase_last  = PHASES - 1;
        if (!$value$plusargs("phase_step=%d", phase_step))   phase_step  = 1;
        if (!$value$plusargs("seed=%d", seed))               seed        = 1;
    end

    // ------------------------------------------------------------------
    // Completions and aborts
    // ------------------------------------------------------------------
    // The preamble number restarts at 0 with the core reset, so the three
    // packets of a trial complete as numbers 1, 2 and 3.
    reg         watching  = 1'b0;
    reg  [3:0]  done_mask = 4'd0;
    integer     aborts    = 0;
    integer     ready     = -1;
    integer     cycle     = 0;
    integer     third_sop = 0;
    integer     unknown   = 0;

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (watching) begin
            if (dut.u_est.evt_abort === 1'b1) begin
                aborts = aborts + 1;
            end
            if (dut.u_est.est_done === 1'b1) begin
                if (^dut.u_est.est_pkt === 1'bx || ^dut.u_est.st_ready_cycles === 1'bx) begin
                    unknown = unknown + 1;
                end else if (dut.u_est.est_pkt >= 1 && dut.u_est.est_pkt <= 3) begin
                    done_mask[dut.u_est.est_pkt] = 1'b1;
                    if (dut.u_est.est_pkt == 3) begin
                        ready = dut.u_est.st_ready_cycles;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------
    task step;
        begin
            @(posedge clk);
            #0.1;
        end
    endtask

    task sample;
        input sop;
        begin
            smp_valid = 1'b1;
            smp_sop   = sop;
            smp_i     = $random(seed);
            smp_q     = $random(seed);
            step;
            smp_valid = 1'b0;
            smp_sop   = 1'b0;
            repeat (period - 1) step;
        end
    endtask

    // ------------------------------------------------------------------
    // One trial
    // ------------------------------------------------------------------
    // The third packet stops at its completion, or TIMEOUT cycles after
    // its start of packet, to keep the sweep short.
    integer trials = 0;
    integer number;

    task trial;
        input integer first;
        input integer cut;
        begin
            trials = trials + 1;

            // core reset, the fabric stays up
            step;
            rst_n = 1'b0;
            repeat (4) step;
            watching  = 1'b1;
            done_mask = 4'd0;
            aborts    = 0;
            unknown   = 0;
            ready     = -1;
            rst_n     = 1'b1;
            repeat (20) step;

            // three packets
            for (number = 0; number < first; number = number + 1) begin
                sample(number == 0);
            end
            for (number = 0; number < cut; number = number + 1) begin
                sample(number == 0);
            end
            third_sop = cycle;
            number = 0;
            while (!done_mask[3] && cycle - third_sop < TIMEOUT) begin
                if (number < THIRD_LENGTH) begin
                    sample(number == 0);
                    number = number + 1;
                end else begin
                    step;
                end
            end
            watching = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------
    // Failures
    // ------------------------------------------------------------------
    integer failed = 0;

    task fail;
        input [8*40-1:0] reason;
        input integer    phase;
        input integer    cut;
        begin
            failed = failed + 1;
            if (failed <= SHOWN) begin
                $display("FAIL trial: %0s, phase %0d cut %0d, estimates 3 to 1 done %b, %0d aborts, %0d unknown",
                         reason, phase, cut, done_mask[3:1], aborts, unknown);
            end
        end
    endtask

    // the first and third estimates complete whatever the cut
    task check_trial;
        input integer phase;
        input integer cut;
        begin
            if (!done_mask[1]) begin
                fail("first estimate not done", phase, cut);
            end
            if (!done_mask[3]) begin
                fail("third estimate not done in time", phase, cut);
            end
            if (unknown != 0) begin
                fail("unknown completion", phase, cut);
            end
            if (aborts > 1) begin
                fail("more than one abort", phase, cut);
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Sweep
    // ------------------------------------------------------------------
    // The second estimate cannot depend on samples that arrive after its
    // completion, so it completes at every cut from the shortest one on,
    // and bisection finds that cut.
    integer phase;
    integer low;
    integer high;
    integer middle;
    integer cut_ready;
    integer worst;
    integer worst_phase;
    integer worst_cut;
    integer phases;

    initial begin
        #1;
        hresetn     = 1'b1;
        worst       = -1;
        worst_phase = -1;
        worst_cut   = -1;
        phases      = 0;

        if (period < 2 || phase_step < 1) begin
            $display("FAIL settings: period %0d, phase step %0d", period, phase_step);
            failed     = failed + 1;
            phase_last = phase_first - 1;
        end

        for (phase = phase_first; phase <= phase_last; phase = phase + phase_step) begin
            low       = CUT_LOW;
            high      = CUT_HIGH;
            cut_ready = -1;

            while (low < high) begin
                middle = (low + high) / 2;
                trial(FIRST_BASE + phase, middle);
                check_trial(phase, middle);
                if (done_mask[3:1] == 3'b111 && aborts == 0) begin
                    high      = middle;
                    cut_ready = ready;
                end else begin
                    low = middle + 1;
                end
            end

            // longest cut, reached untried
            if (cut_ready < 0) begin
                trial(FIRST_BASE + phase, low);
                check_trial(phase, low);
                if (done_mask[3:1] == 3'b111 && aborts == 0) begin
                    cut_ready = ready;
                end else begin
                    fail("second estimate not done", phase, low);
                end
            end

            // A second packet of CUT_LOW samples ends with its preamble, so
            // its estimate cannot be complete when the third one starts.
            if (low == CUT_LOW) begin
                fail("no abort at the shortest cut", phase, low);
            end

            $display("info phase %0d first %0d cut %0d ready %0d", phase, FIRST_BASE + phase, low, cut_ready);
            phases = phases + 1;
            if (cut_ready > worst) begin
                worst       = cut_ready;
                worst_phase = phase;
                worst_cut   = low;
            end
        end

        // result
        $display("period %0d: worst st_ready_cycles %0d at phase %0d (first %0d, cut %0d), limit %0d, %0d phases, %0d trials, NP_TAPS %0d",
                 period, worst, worst_phase, FIRST_BASE + worst_phase, worst_cut, limit, phases, trials, NP_TAPS);
        if (worst > limit) begin
            $display("FAIL limit: worst st_ready_cycles %0d exceeds %0d", worst, limit);
            failed = failed + 1;
        end
        if (expected >= 0 && worst != expected) begin
            $display("FAIL figure: worst st_ready_cycles %0d, expected %0d", worst, expected);
            failed = failed + 1;
        end
        if (phases == 0) begin
            $display("FAIL range: no phase from %0d to %0d", phase_first, phase_last);
            failed = failed + 1;
        end
        if (failed == 0) begin
            $display("PASS ready_time_tb period %0d", period);
        end else begin
            $display("FAIL ready_time_tb period %0d", period);
        end
        $finish;
    end

endmodule

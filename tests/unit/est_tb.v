// ---------------------------------------------------------------------------
// est_tb.v   Estimator against the model's weights, taps and noise
// ---------------------------------------------------------------------------
`timescale 1ns / 10ps

module est_tb;

    parameter NP_TAPS = 1;

    localparam STIM_DEPTH = 16384;
    localparam RECORD     = 520;
    localparam EXP_DEPTH  = 8 + 4 * RECORD;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #6.41 clk = ~clk;

    // ---------------------------------------------------------------------
    // Stimulus and expected results
    // ---------------------------------------------------------------------
    // stimulus word: [31] valid, [30] sop, [29:28] page_free, [23:12] i, [11:0] q
    reg [31:0] stim   [0:STIM_DEPTH-1];
    reg [31:0] golden [0:EXP_DEPTH-1];

    initial begin
        $readmemh("est_stim.hex", stim);
        $readmemh("est_expect.hex", golden);
    end

    // ---------------------------------------------------------------------
    // Device under test
    // ---------------------------------------------------------------------
    reg         in_valid = 1'b0;
    reg         in_sop = 1'b0;
    reg  [11:0] in_i = 12'd0;
    reg  [11:0] in_q = 12'd0;
    reg  [1:0]  page_free = 2'b00;

    wire        w_wr_en;
    wire [8:0]  w_wr_addr;
    wire [31:0] w_wr_data;
    wire        est_claim;
    wire        est_claim_page;
    wire        est_done;
    wire [3:0]  est_pkt;
    wire [31:0] est_tap0;
    wire [31:0] est_tap1;
    wire [15:0] st_noise_var;
    wire [15:0] st_pkt_count;
    wire [15:0] st_abort_count;
    wire [11:0] st_ready_cycles;
    wire        st_busy;
    wire        evt_sop;
    wire        evt_done;
    wire        evt_abort;

    fde_est #(.NP_TAPS(NP_TAPS)) dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .in_valid        (in_valid),
        .in_sop          (in_sop),
        .in_i            (in_i),
        .in_q            (in_q),
        .w_wr_en         (w_wr_en),
        .w_wr_addr       (w_wr_addr),
        .w_wr_data       (w_wr_data),
        .page_free       (page_free),
        .est_claim       (est_claim),
        .est_claim_page  (est_claim_page),
        .est_done        (est_done),
        .est_pkt         (est_pkt),
        .est_tap0        (est_tap0),
        .est_tap1        (est_tap1),
        .st_noise_var    (st_noise_var),
        .st_pkt_count    (st_pkt_count),
        .st_abort_count  (st_abort_count),
        .st_ready_cycles (st_ready_cycles),
        .st_busy         (st_busy),
        .evt_sop         (evt_sop),
        .evt_done        (evt_done),
        .evt_abort       (evt_abort)
    );

    // ---------------------------------------------------------------------
    // Drive
    // ---------------------------------------------------------------------
    integer cycle = 0;
    integer stim_cycles;

    always @(posedge clk) begin
        #1;
        cycle = cycle + 1;
        if (cycle == 4)
            rst_n = 1'b1;
        if (cycle < stim_cycles) begin
            in_valid  = stim[cycle][31];
            in_sop    = stim[cycle][30];
            page_free = stim[cycle][29:28];
            in_i      = stim[cycle][23:12];
            in_q      = stim[cycle][11:0];
        end else begin
            in_valid  = 1'b0;
            in_sop    = 1'b0;
        end
    end

    // ---------------------------------------------------------------------
    // Check
    // ---------------------------------------------------------------------
    integer errors = 0;
    integer record = -1;
    integer base = 0;
    integer writes = 0;
    integer since_sop = 0;
    integer last_sample = 0;
    integer measured;
    integer done_count = 0;
    integer abort_count = 0;
    integer sop_count = 0;

    task fail;
        input [8*40-1:0] what;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR cycle %0d record %0d write %0d: %0s", cycle, record, writes, what);
        end
    endtask

    always @(posedge clk) begin
        if (rst_n) begin
            // last preamble sample, counted at the estimator's input
            if (in_valid & in_sop)
                since_sop = 1;
            else if (in_valid & (since_sop > 0))
                since_sop = since_sop + 1;
            if (in_valid & (since_sop == 256))
                last_sample = cycle;

            if (evt_sop)
                sop_count = sop_count + 1;

            if (est_claim) begin
                if (record >= 0 && writes != 256 && golden[base + 6] == 0)
                    fail("claim before the previous estimate ended");
                record = record + 1;
                base = 8 + record * RECORD;
                writes = 0;
                if (record >= golden[0])
                    fail("more claims than expected");
                else if (est_claim_page !== golden[base + 1][0])
                    fail("claimed page");
                else if (page_free[est_claim_page] !== 1'b1)
                    fail("claimed a page that is not free");
            end

            if (w_wr_en) begin
                if (record < 0 || writes >= 256) begin
                    fail("write outside an estimate");
                end else begin
                    if (w_wr_addr !== {golden[base + 1][0], golden[base + 8 + 2 * writes][7:0]})
                        fail("write address");
                    if (w_wr_data !== golden[base + 9 + 2 * writes]) begin
                        fail("write data");
                        if (errors <= 20)
                            $display("      k %0d got %h expected %h", w_wr_addr[7:0], w_wr_data,
                                     golden[base + 9 + 2 * writes]);
                    end
                end
                writes = writes + 1;
            end

            if (evt_abort) begin
                abort_count = abort_count + 1;
                if (record >= 0 && golden[base + 6] == 1 && writes < 256)
                    $display("abort of record %0d after %0d writes", record, writes);
            end

            if (est_done) begin
                done_count = done_count + 1;
                measured = cycle - last_sample;
                if (record < 0 || golden[base + 6] != 0)
                    fail("done without a claim");
                if (writes != 256)
                    fail("done before 256 writes");
                if (est_pkt !== golden[base][3:0])
                    fail("packet number");
                if (est_tap0 !== golden[base + 2])
                    fail("tap 0");
                if (est_tap1 !== golden[base + 3])
                    fail("tap 1");
                $display("done record %0d pkt %0d tap0 %h tap1 %h noise %0d ready %0d measured %0d model %0d",
                         record, est_pkt, est_tap0, est_tap1, st_noise_var, st_ready_cycles,
                         measured, golden[base + 5]);
            end

            if (evt_done) begin
                if (st_noise_var !== golden[base + 4][15:0])
                    fail("noise variance");
                if (st_ready_cycles !== golden[base + 5][11:0])
                    fail("ready cycles register");
                if (measured != golden[base + 5])
                    fail("ready cycles measured");
            end
        end
    end

    initial begin
        stim_cycles = STIM_DEPTH;
        #1;
        stim_cycles = golden[3];
        wait (cycle >= stim_cycles + 2000);
        if (done_count != golden[1])
            fail("number of completed estimates");
        if (abort_count != golden[2])
            fail("number of aborts");
        if (st_abort_count !== golden[2][15:0])
            fail("abort counter");
        if (st_pkt_count !== golden[4][15:0] || sop_count != golden[4])
            fail("packet counter");
        if (st_busy !== 1'b0)
            fail("busy at the end");
        if (errors == 0)
            $display("PASS est_tb NP_TAPS=%0d estimates %0d aborts %0d", NP_TAPS, done_count, abort_count);
        else
            $display("FAIL est_tb NP_TAPS=%0d errors %0d", NP_TAPS, errors);
        $finish;
    end

endmodule

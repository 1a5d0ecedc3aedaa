// ---------------------------------------------------------------------------
// wapply_tb.v   Weight multiplier stimulus player and output logger
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
module tb;

    parameter NP_TAPS = 2;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         cfg_eq_enable = 1'b0;
    reg         in_valid = 1'b0;
    reg         in_first = 1'b0;
    reg  [15:0] in_i = 16'd0;
    reg  [15:0] in_q = 16'd0;
    reg         desc_valid = 1'b0;
    reg  [21:0] desc = 22'd0;
    reg         w_wr_en = 1'b0;
    reg  [8:0]  w_wr_addr = 9'd0;
    reg  [31:0] w_wr_data = 32'd0;
    reg         est_claim = 1'b0;
    reg         est_claim_page = 1'b0;
    reg         est_done = 1'b0;
    reg  [3:0]  est_pkt = 4'd0;
    reg  [31:0] est_tap0 = 32'd0;
    reg  [31:0] est_tap1 = 32'd0;
    wire        out_valid;
    wire        out_first;
    wire [15:0] out_i;
    wire [15:0] out_q;
    wire        fdesc_valid;
    wire [19:0] fdesc;
    wire [1:0]  page_free;
    wire [31:0] tap0_p0;
    wire [31:0] tap1_p0;
    wire [31:0] tap0_p1;
    wire [31:0] tap1_p1;
    wire [1:0]  st_page_valid;
    wire        st_in_use;
    wire        st_in_use_valid;
    wire        evt_switch;

    fde_wapply #(.NP_TAPS(NP_TAPS)) dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .cfg_eq_enable   (cfg_eq_enable),
        .in_valid        (in_valid),
        .in_first        (in_first),
        .in_i            (in_i),
        .in_q            (in_q),
        .desc_valid      (desc_valid),
        .desc            (desc),
        .out_valid       (out_valid),
        .out_first       (out_first),
        .out_i           (out_i),
        .out_q           (out_q),
        .fdesc_valid     (fdesc_valid),
        .fdesc           (fdesc),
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
        .tap0_p0         (tap0_p0),
        .tap1_p0         (tap1_p0),
        .tap0_p1         (tap0_p1),
        .tap1_p1         (tap1_p1),
        .st_page_valid   (st_page_valid),
        .st_in_use       (st_in_use),
        .st_in_use_valid (st_in_use_valid),
        .evt_switch      (evt_switch)
    );

    always #5 clk = ~clk;

    integer stim;
    integer log;
    integer cycles;
    integer cycle;
    integer fields;
    reg [31:0] flags;
    reg [31:0] data;
    reg [31:0] word_desc;
    reg [31:0] word_addr;
    reg [31:0] word_wdata;
    reg [31:0] word_tap0;
    reg [31:0] word_tap1;
    reg [1023:0] stim_name;
    reg [1023:0] log_name;

    initial begin
        if (!$value$plusargs("stim=%s", stim_name) || !$value$plusargs("log=%s", log_name)
                || !$value$plusargs("cycles=%d", cycles)) begin
            $display("FATAL missing +stim, +log or +cycles");
            $finish;
        end
        stim = $fopen(stim_name, "r");
        log = $fopen(log_name, "w");
        if (stim == 0 || log == 0) begin
            $display("FATAL cannot open stimulus or log");
            $finish;
        end
        // inputs change just after the rising edge, clear of the gate latch
        repeat (3) @(posedge clk);
        #1;
        rst_n = 1'b1;
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            flags = 32'd0;
            if (!$feof(stim)) begin
                fields = $fscanf(stim, "%h %h %h %h %h %h %h\n", flags, data, word_desc,
                                 word_addr, word_wdata, word_tap0, word_tap1);
            end
            in_valid       = flags[0];
            in_first       = flags[1];
            desc_valid     = flags[2];
            w_wr_en        = flags[3];
            est_claim      = flags[4];
            est_claim_page = flags[5];
            est_done       = flags[6];
            cfg_eq_enable  = flags[7];
            est_pkt        = flags[11:8];
            in_i           = data[31:16];
            in_q           = data[15:0];
            desc           = word_desc[21:0];
            w_wr_addr      = word_addr[8:0];
            w_wr_data      = word_wdata;
            est_tap0       = word_tap0;
            est_tap1       = word_tap1;
            @(posedge clk);
            $fwrite(log, "%0d %0d %0d %h %h %0d %h %0d %0d %0d %0d %0d %h %h %h %h\n", cycle,
                    out_valid, out_first, out_valid ? out_i : 16'd0,
                    out_valid ? out_q : 16'd0, fdesc_valid,
                    fdesc_valid ? fdesc : 20'd0, page_free, st_page_valid, st_in_use,
                    st_in_use_valid, evt_switch, tap0_p0, tap1_p0, tap0_p1, tap1_p1);
            #1;
        end
        $fclose(log);
        $finish;
    end

endmodule

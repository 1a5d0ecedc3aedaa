// ---------------------------------------------------------------------------
// blockf_tb.v   Block former stimulus player and output logger
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
module tb;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         cfg_enable = 1'b0;
    reg         in_valid = 1'b0;
    reg         in_sop = 1'b0;
    reg  [11:0] in_i = 12'd0;
    reg  [11:0] in_q = 12'd0;
    wire        est_valid;
    wire        est_sop;
    wire [11:0] est_i;
    wire [11:0] est_q;
    wire        fft_valid;
    wire        fft_first;
    wire [15:0] fft_i;
    wire [15:0] fft_q;
    wire [21:0] fft_desc;
    wire        evt_overflow;

    fde_blockf dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .cfg_enable   (cfg_enable),
        .in_valid     (in_valid),
        .in_sop       (in_sop),
        .in_i         (in_i),
        .in_q         (in_q),
        .est_valid    (est_valid),
        .est_sop      (est_sop),
        .est_i        (est_i),
        .est_q        (est_q),
        .fft_valid    (fft_valid),
        .fft_first    (fft_first),
        .fft_i        (fft_i),
        .fft_q        (fft_q),
        .fft_desc     (fft_desc),
        .evt_overflow (evt_overflow)
    );

    always #5 clk = ~clk;

    integer stim;
    integer log;
    integer cycles;
    integer cycle;
    integer fields;
    reg [31:0] line;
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
            line = 32'd0;
            if (!$feof(stim)) begin
                fields = $fscanf(stim, "%h\n", line);
            end
            cfg_enable = line[27];
            in_valid   = line[26];
            in_sop     = line[25];
            in_i       = line[23:12];
            in_q       = line[11:0];
            @(posedge clk);
            if (est_valid) begin
                $fwrite(log, "E %0d %0d %0d %0d\n", cycle, est_sop, est_i, est_q);
            end
            if (fft_valid) begin
                $fwrite(log, "F %0d %0d %0d %0d %0d\n", cycle, fft_first, fft_i, fft_q,
                        fft_first ? fft_desc : 22'd0);
            end
            if (evt_overflow) begin
                $fwrite(log, "O %0d\n", cycle);
            end
            #1;
        end
        $fclose(log);
        $finish;
    end

endmodule

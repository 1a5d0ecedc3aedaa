// ---------------------------------------------------------------------------
// fifo_tb.v   Output FIFO stimulus player and output logger
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
module tb;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         in_valid = 1'b0;
    reg         in_first = 1'b0;
    reg  [15:0] in_i = 16'd0;
    reg  [15:0] in_q = 16'd0;
    reg         fdesc_valid = 1'b0;
    reg  [19:0] fdesc = 20'd0;
    reg         pop_enable = 1'b0;
    wire        out_valid;
    wire [23:0] out_word;
    wire        out_pop;
    wire        evt_overflow;

    fde_fifo dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .in_valid     (in_valid),
        .in_first     (in_first),
        .in_i         (in_i),
        .in_q         (in_q),
        .fdesc_valid  (fdesc_valid),
        .fdesc        (fdesc),
        .out_valid    (out_valid),
        .out_word     (out_word),
        .out_pop      (out_pop),
        .evt_overflow (evt_overflow)
    );

    assign out_pop = pop_enable & out_valid;

    always #5 clk = ~clk;

    integer stim;
    integer log;
    integer cycles;
    integer cycle;
    integer fields;
    reg [31:0] flags;
    reg [31:0] data;
    reg [31:0] word_desc;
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
                fields = $fscanf(stim, "%h %h %h\n", flags, data, word_desc);
            end
            in_valid    = flags[0];
            in_first    = flags[1];
            fdesc_valid = flags[2];
            pop_enable  = flags[3];
            in_i        = data[31:16];
            in_q        = data[15:0];
            fdesc       = word_desc[19:0];
            @(posedge clk);
            if (out_valid || evt_overflow) begin
                $fwrite(log, "%0d %0d %h %0d %0d\n", cycle, out_valid,
                        out_valid ? out_word : 24'd0, out_pop, evt_overflow);
            end
            #1;
        end
        $fclose(log);
        $finish;
    end

endmodule

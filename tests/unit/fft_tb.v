// ---------------------------------------------------------------------------
// fft_tb.v   Forward and inverse FFT against the model's words
// ---------------------------------------------------------------------------
`timescale 1ns / 10ps

module fft_tb;

    localparam DEPTH = 16384;

    reg clk = 1'b0;
    reg rst_n = 1'b1;

    always #6.41 clk = ~clk;

    // ---------------------------------------------------------------------
    // Stimulus and expected words
    // ---------------------------------------------------------------------
    reg [32:0] fwd_in    [0:DEPTH-1];
    reg [0:0]  fwd_valid [0:DEPTH-1];
    reg [32:0] fwd_out   [0:DEPTH-1];
    reg [31:0] fwd_count [0:2];
    reg [32:0] inv_in    [0:DEPTH-1];
    reg [0:0]  inv_valid [0:DEPTH-1];
    reg [32:0] inv_out   [0:DEPTH-1];
    reg [31:0] inv_count [0:2];

    initial begin
        $readmemh("fft_in.hex", fwd_in);
        $readmemh("fft_valid.hex", fwd_valid);
        $readmemh("fft_out.hex", fwd_out);
        $readmemh("fft_count.hex", fwd_count);
        $readmemh("ifft_in.hex", inv_in);
        $readmemh("ifft_valid.hex", inv_valid);
        $readmemh("ifft_out.hex", inv_out);
        $readmemh("ifft_count.hex", inv_count);
    end

    // ---------------------------------------------------------------------
    // Units under test
    // ---------------------------------------------------------------------
    reg         fwd_in_valid = 1'b0;
    reg         fwd_in_first = 1'b0;
    reg  [15:0] fwd_in_i = 16'd0;
    reg  [15:0] fwd_in_q = 16'd0;
    wire        fwd_out_valid;
    wire        fwd_out_first;
    wire [15:0] fwd_out_i;
    wire [15:0] fwd_out_q;

    reg         inv_in_valid = 1'b0;
    reg         inv_in_first = 1'b0;
    reg  [15:0] inv_in_i = 16'd0;
    reg  [15:0] inv_in_q = 16'd0;
    wire        inv_out_valid;
    wire        inv_out_first;
    wire [15:0] inv_out_i;
    wire [15:0] inv_out_q;

    fde_fft u_fft (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .in_valid  (fwd_in_valid),
        .in_first  (fwd_in_first),
        .in_i      (fwd_in_i),
        .in_q      (fwd_in_q),
        .out_valid (fwd_out_valid),
        .out_first (fwd_out_first),
        .out_i     (fwd_out_i),
        .out_q     (fwd_out_q)
    );

    fde_ifft u_ifft (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .in_valid  (inv_in_valid),
        .in_first  (inv_in_first),
        .in_i      (inv_in_i),
        .in_q      (inv_in_q),
        .out_valid (inv_out_valid),
        .out_first (inv_out_first),
        .out_i     (inv_out_i),
        .out_q     (inv_out_q)
    );

    // ---------------------------------------------------------------------
    // Drivers, registered like the units that feed them
    // ---------------------------------------------------------------------
    integer cycle = 0;
    integer fwd_sent = 0;
    integer inv_sent = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            cycle <= cycle + 1;
            if (cycle < fwd_count[0] && fwd_valid[cycle] == 1'b1 && fwd_sent < fwd_count[1]) begin
                fwd_in_valid <= 1'b1;
                fwd_in_first <= fwd_in[fwd_sent][32];
                fwd_in_i     <= fwd_in[fwd_sent][31:16];
                fwd_in_q     <= fwd_in[fwd_sent][15:0];
                fwd_sent     <= fwd_sent + 1;
            end else begin
                fwd_in_valid <= 1'b0;
                fwd_in_first <= 1'b0;
                fwd_in_i     <= 16'hdead;
                fwd_in_q     <= 16'hbeef;
            end
            if (cycle < inv_count[0] && inv_valid[cycle] == 1'b1 && inv_sent < inv_count[1]) begin
                inv_in_valid <= 1'b1;
                inv_in_first <= inv_in[inv_sent][32];
                inv_in_i     <= inv_in[inv_sent][31:16];
                inv_in_q     <= inv_in[inv_sent][15:0];
                inv_sent     <= inv_sent + 1;
            end else begin
                inv_in_valid <= 1'b0;
                inv_in_first <= 1'b0;
                inv_in_i     <= 16'hdead;
                inv_in_q     <= 16'hbeef;
            end
        end
    end

    // ---------------------------------------------------------------------
    // Checkers
    // ---------------------------------------------------------------------
    integer fwd_seen = 0;
    integer fwd_errors = 0;
    integer inv_seen = 0;
    integer inv_errors = 0;
    reg     fwd_valid_d = 1'b0;
    reg     inv_valid_d = 1'b0;

    always @(posedge clk) begin
        fwd_valid_d <= fwd_in_valid;
        inv_valid_d <= inv_in_valid;
        if (fwd_out_valid) begin
            if (!fwd_valid_d || fwd_seen >= fwd_count[2]) begin
                fwd_errors <= fwd_errors + 1;
                $display("fft  unexpected output at cycle %0d", cycle);
            end else if ({fwd_out_first, fwd_out_i, fwd_out_q} !== fwd_out[fwd_seen]) begin
                fwd_errors <= fwd_errors + 1;
                if (fwd_errors < 10) begin
                    $display("fft  word %0d: got %b %h %h, expected %h", fwd_seen,
                             fwd_out_first, fwd_out_i, fwd_out_q, fwd_out[fwd_seen]);
                end
            end
            fwd_seen <= fwd_seen + 1;
        end
        if (inv_out_valid) begin
            if (!inv_valid_d || inv_seen >= inv_count[2]) begin
                inv_errors <= inv_errors + 1;
                $display("ifft unexpected output at cycle %0d", cycle);
            end else if ({inv_out_first, inv_out_i, inv_out_q} !== inv_out[inv_seen]) begin
                inv_errors <= inv_errors + 1;
                if (inv_errors < 10) begin
                    $display("ifft word %0d: got %b %h %h, expected %h", inv_seen,
                             inv_out_first, inv_out_i, inv_out_q, inv_out[inv_seen]);
                end
            end
            inv_seen <= inv_seen + 1;
        end
    end

    // ---------------------------------------------------------------------
    // Run
    // ---------------------------------------------------------------------
    integer last;

    // reset needs a falling edge to take effect
    initial begin
        #1 rst_n = 1'b0;
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        last = (fwd_count[0] > inv_count[0]) ? fwd_count[0] : inv_count[0];
        wait (cycle >= last + 4);
        @(posedge clk);
        $display("fft  %0d of %0d words, %0d errors", fwd_seen, fwd_count[2], fwd_errors);
        $display("ifft %0d of %0d words, %0d errors", inv_seen, inv_count[2], inv_errors);
        if (fwd_errors == 0 && inv_errors == 0 && fwd_seen == fwd_count[2]
            && inv_seen == inv_count[2] && fwd_count[2] > 0 && inv_count[2] > 0) begin
            $display("PASS fft_tb");
        end else begin
            $display("FAIL fft_tb");
        end
        $finish;
    end

endmodule

// ---------------------------------------------------------------------------
// xprop_tb.sv   Four-state check of the outputs after reset
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module xprop_tb;

    reg         clk       = 1'b0;
    reg         hclk      = 1'b0;
    reg         rst_n     = 1'b1;
    reg         hresetn   = 1'b1;
    reg         smp_valid = 1'b0;
    reg         smp_sop   = 1'b0;
    reg  [11:0] smp_i     = 12'd0;
    reg  [11:0] smp_q     = 12'd0;
    reg         hsel      = 1'b0;
    reg         hwrite    = 1'b0;
    reg         hready    = 1'b1;
    reg  [11:0] haddr     = 12'd0;
    reg  [1:0]  htrans    = 2'd0;
    reg  [2:0]  hsize     = 3'd2;
    reg  [31:0] hwdata    = 32'd0;
    wire        bit_valid;
    wire        bit_data;
    wire        bit_sop;
    wire [31:0] hrdata;
    wire        hreadyout;
    wire        hresp;
    wire        irq;
    wire [7:0]  scan_out;

    fde dut (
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
        .hsel      (hsel),
        .hwrite    (hwrite),
        .hready    (hready),
        .haddr     (haddr),
        .htrans    (htrans),
        .hsize     (hsize),
        .hwdata    (hwdata),
        .hrdata    (hrdata),
        .hreadyout (hreadyout),
        .hresp     (hresp),
        .irq       (irq),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .test_mode (1'b0),
        .scan_in   (8'h00),
        .scan_out  (scan_out)
    );

    always #6.41 clk = ~clk;

    initial begin
        #3.3;
        forever #10.0 hclk = ~hclk;
    end

    // control outputs are judged once both resets have acted
    reg judging = 1'b0;
    integer faults = 0;

    always @(posedge clk) begin
        if (judging && ^{bit_valid, bit_sop} === 1'bx) begin
            $error("unknown core control output at %0t: bit_valid %b bit_sop %b", $time, bit_valid, bit_sop);
            faults = faults + 1;
        end
        if (judging && bit_valid === 1'b1 && bit_data !== 1'b0 && bit_data !== 1'b1) begin
            $error("unknown bit_data with bit_valid at %0t", $time);
            faults = faults + 1;
        end
    end

    always @(posedge hclk) begin
        if (judging && ^{hreadyout, hresp, irq} === 1'bx) begin
            $error("unknown fabric control output at %0t: hreadyout %b hresp %b irq %b", $time, hreadyout, hresp, irq);
            faults = faults + 1;
        end
    end

    integer k;

    initial begin
        // +no_fabric_reset leaves hresetn unknown, to see the check fail
        if ($test$plusargs("no_fabric_reset")) begin
            hresetn = 1'bx;
        end else begin
            hresetn = 1'b0;
        end
        rst_n = 1'b0;
        repeat (16) @(posedge hclk);
        judging = 1'b1;
        repeat (8) @(posedge hclk);
        @(negedge clk);
        rst_n = 1'b1;
        @(posedge hclk);
        if (!$test$plusargs("no_fabric_reset")) begin
            hresetn = 1'b1;
        end

        // a short burst of samples and one register read after the release
        repeat (40) @(posedge clk);
        for (k = 0; k < 600; k = k + 1) begin
            @(posedge clk);
            smp_valid <= k[0];
            smp_sop   <= (k == 0);
            smp_i     <= k[11:0] * 12'd37;
            smp_q     <= k[11:0] * 12'd91;
        end
        @(posedge clk);
        smp_valid <= 1'b0;

        @(posedge hclk);
        hsel   <= 1'b1;
        htrans <= 2'd2;
        haddr  <= 12'h004;
        @(posedge hclk);
        hsel   <= 1'b0;
        htrans <= 2'd0;
        repeat (600) @(posedge hclk);

        if (faults == 0) begin
            $display("xprop: no unknown control output after reset");
            $display("BENCH PASS");
        end else begin
            $display("xprop: %0d unknown control outputs", faults);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule

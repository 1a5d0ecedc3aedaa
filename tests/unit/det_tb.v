// ---------------------------------------------------------------------------
// det_tb.v   Detector unit testbench against the model's bits
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
module det_tb;

    parameter NP_TAPS = 1;
    parameter CASE = "noiseless";
    parameter SEED = 1;

    localparam MAX_WORDS = 4096;
    localparam MAX_BITS = 4096;

    reg         clk;
    reg         rst_n;
    reg         fifo_valid;
    reg  [23:0] fifo_word;
    wire        fifo_pop;
    wire        bit_valid;
    wire        bit_data;
    wire        bit_sop;

    reg [23:0] words [0:MAX_WORDS-1];
    reg [31:0] config_words [0:7];
    reg [1:0]  expected [0:MAX_BITS-1];
    reg [31:0] tap0_p0;
    reg [31:0] tap1_p0;
    reg [31:0] tap0_p1;
    reg [31:0] tap1_p1;
    reg        np_enable;

    integer word_count;
    integer bit_count;
    integer next_word;
    integer received;
    integer errors;
    integer cycles;
    integer random_state;

    fde_det #(.NP_TAPS(NP_TAPS)) dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .cfg_np_enable (np_enable),
        .fifo_valid    (fifo_valid),
        .fifo_word     (fifo_word),
        .fifo_pop      (fifo_pop),
        .tap0_p0       (tap0_p0),
        .tap1_p0       (tap1_p0),
        .tap0_p1       (tap0_p1),
        .tap1_p1       (tap1_p1),
        .bit_valid     (bit_valid),
        .bit_data      (bit_data),
        .bit_sop       (bit_sop)
    );

    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    // Case files
    initial begin
        $readmemh({"tests/cases/det_", CASE, "_words.hex"}, words);
        $readmemh({"tests/cases/det_", CASE, "_config.hex"}, config_words);
        if (NP_TAPS == 2) begin
            $readmemh({"tests/cases/det_", CASE, "_np2_bits.hex"}, expected);
        end else begin
            $readmemh({"tests/cases/det_", CASE, "_np1_bits.hex"}, expected);
        end
        tap0_p0 = config_words[0];
        tap1_p0 = config_words[1];
        tap0_p1 = config_words[2];
        tap1_p1 = config_words[3];
        np_enable = config_words[4][0];
        word_count = config_words[5];
        bit_count = (NP_TAPS == 2) ? config_words[7] : config_words[6];
    end

    // FIFO source with random gaps
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_valid <= 1'b0;
            fifo_word <= 24'd0;
            next_word = 0;
        end else begin
            if (fifo_valid & fifo_pop) begin
                next_word = next_word + 1;
            end
            random_state = random_state * 1103515245 + 12345;
            if (!fifo_valid || fifo_pop) begin
                if (next_word < word_count && (SEED == 0 || random_state[17:16] != 2'b00)) begin
                    fifo_valid <= 1'b1;
                    fifo_word <= words[next_word];
                end else begin
                    fifo_valid <= 1'b0;
                end
            end
        end
    end

    // Output check
    always @(posedge clk) begin
        if (rst_n && bit_valid) begin
            if (received >= bit_count) begin
                errors = errors + 1;
            end else if ({bit_sop, bit_data} !== expected[received]) begin
                if (errors < 10) begin
                    $display("bit %0d: got sop %b data %b, expected sop %b data %b",
                             received, bit_sop, bit_data, expected[received][1], expected[received][0]);
                end
                errors = errors + 1;
            end
            received = received + 1;
        end
    end

    initial begin
        rst_n = 1'b0;
        received = 0;
        errors = 0;
        random_state = SEED;
        #23;
        rst_n = 1'b1;
        cycles = 0;
        while ((next_word < word_count || received < bit_count) && cycles < 40 * MAX_WORDS) begin
            @(posedge clk);
            cycles = cycles + 1;
        end
        repeat (200) @(posedge clk);
        if (errors == 0 && received == bit_count) begin
            $display("PASS det %s NP_TAPS=%0d: %0d bits in %0d cycles", CASE, NP_TAPS, received, cycles);
        end else begin
            $display("FAIL det %s NP_TAPS=%0d: %0d of %0d bits, %0d errors", CASE, NP_TAPS, received, bit_count, errors);
        end
        $finish;
    end

endmodule

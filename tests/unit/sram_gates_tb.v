// ---------------------------------------------------------------------------
// sram_gates_tb.v   SRAM wrapper with port gates, random traffic
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module sram_gates_tb;

    parameter WORDS  = 256;
    parameter CYCLES = 20000;
    parameter SEED   = 1;

    localparam      ADDR_BITS = (WORDS > 256) ? 9 : 8;
    localparam real CLK_HALF  = 6.41;

    localparam RESET_CYCLE = CYCLES / 4;
    localparam SCAN_CYCLE  = CYCLES / 2;
    localparam SCAN_LENGTH = 12;
    localparam SEGMENT     = 400;
    localparam SHOWN       = 12;

    // ------------------------------------------------------------------
    // Clock and the unit
    // ------------------------------------------------------------------
    reg clk = 1'b0;

    initial begin
        forever #(CLK_HALF) clk = ~clk;
    end

    reg                  rst_n   = 1'b0;
    reg                  scan_en = 1'b0;
    reg                  wr_en   = 1'b0;
    reg  [ADDR_BITS-1:0] wr_addr = 0;
    reg  [31:0]          wr_data = 32'd0;
    reg                  rd_en   = 1'b0;
    reg  [ADDR_BITS-1:0] rd_addr = 0;
    wire [31:0]          rd_data;

    generate
        if (WORDS > 256) begin : g_words_512
            fde_sram_512x32 #(.PORT_GATES(1)) dut (
                .clk     (clk),
                .rst_n   (rst_n),
                .scan_en (scan_en),
                .wr_en   (wr_en),
                .wr_addr (wr_addr),
                .wr_data (wr_data),
                .rd_en   (rd_en),
                .rd_addr (rd_addr),
                .rd_data (rd_data)
            );
        end else begin : g_words_256
            fde_sram_256x32 #(.PORT_GATES(1)) dut (
                .clk     (clk),
                .rst_n   (rst_n),
                .scan_en (scan_en),
                .wr_en   (wr_en),
                .wr_addr (wr_addr),
                .wr_data (wr_data),
                .rd_en   (rd_en),
                .rd_addr (rd_addr),
                .rd_data (rd_data)
            );
        end
    endgenerate

    // ------------------------------------------------------------------
    // Reference memory and read pipeline
    // ------------------------------------------------------------------
    // A read presented after edge s is sampled at edge s+1, and its data
    // is in rd_data_q from edge s+3. Words written before a reset are
    // forgotten, since a write in flight may be lost with it.
    reg [31:0] memory [0:WORDS-1];
    reg        known  [0:WORDS-1];
    reg        pending_valid [0:3];
    reg        pending_known [0:3];
    reg [31:0] pending_data  [0:3];
    reg [ADDR_BITS-1:0] pending_addr [0:3];

    integer index;

    task forget;
        begin
            for (index = 0; index < WORDS; index = index + 1) begin
                known[index] = 1'b0;
            end
            for (index = 0; index < 4; index = index + 1) begin
                pending_valid[index] = 1'b0;
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------
    integer writes       = 0;
    integer reads        = 0;
    integer reads_known  = 0;
    integer data_misses  = 0;

    // ------------------------------------------------------------------
    // Traffic
    // ------------------------------------------------------------------
    // The write and read rates change every SEGMENT cycles, so that long
    // bursts, single accesses and idle stretches all occur. No access is
    // presented near the reset and the scan shift.
    integer step;
    integer seed_value;
    integer write_rate;
    integer read_rate;
    integer slot;
    reg     quiet;

    initial begin
        seed_value = SEED;
        forget;
        repeat (4) @(posedge clk);
        #1;
        rst_n = 1'b1;

        for (step = 0; step < CYCLES; step = step + 1) begin
            @(posedge clk);
            #1;

            // data of the read presented three edges ago
            slot = (step + 1) % 4;
            if (pending_valid[slot] && pending_known[slot]) begin
                if (rd_data !== pending_data[slot]) begin
                    data_misses = data_misses + 1;
                    if (data_misses <= SHOWN) begin
                        $display("FAIL data: read of word %0d returned 0x%08h, expected 0x%08h, cycle %0d",
                                 pending_addr[slot], rd_data, pending_data[slot], step);
                    end
                end
            end
            pending_valid[slot] = 1'b0;

            // reset, asserted and released between edges
            if (step == RESET_CYCLE) begin
                #3.1;
                rst_n = 1'b0;
                forget;
            end
            if (step == RESET_CYCLE + 3) begin
                #2.7;
                rst_n = 1'b1;
            end

            // scan shift
            if (step == SCAN_CYCLE) begin
                scan_en = 1'b1;
            end
            if (step == SCAN_CYCLE + SCAN_LENGTH) begin
                scan_en = 1'b0;
            end

            if (step % SEGMENT == 0) begin
                write_rate = $unsigned($random(seed_value)) % 101;
                read_rate  = $unsigned($random(seed_value)) % 101;
            end
            quiet = (step >= RESET_CYCLE - 3 && step <= RESET_CYCLE + 6)
                 || (step >= SCAN_CYCLE - 3 && step <= SCAN_CYCLE + SCAN_LENGTH + 1);

            wr_en   = !quiet && ($unsigned($random(seed_value)) % 100 < write_rate);
            rd_en   = !quiet && ($unsigned($random(seed_value)) % 100 < read_rate);
            wr_addr = $unsigned($random(seed_value)) % WORDS;
            rd_addr = $unsigned($random(seed_value)) % WORDS;
            wr_data = $random(seed_value);

            // the wrapper is never asked to read and write one word at once
            if (wr_en && rd_en && rd_addr == wr_addr) begin
                rd_addr = rd_addr + 1'b1;
            end

            slot = step % 4;
            pending_valid[slot] = rd_en;
            pending_known[slot] = known[rd_addr];
            pending_data[slot]  = memory[rd_addr];
            pending_addr[slot]  = rd_addr;
            if (rd_en) begin
                reads = reads + 1;
                if (known[rd_addr]) begin
                    reads_known = reads_known + 1;
                end
            end
            if (wr_en) begin
                writes = writes + 1;
                memory[wr_addr] = wr_data;
                known[wr_addr]  = 1'b1;
            end
        end

        $display("info %0d words, %0d writes, %0d reads, %0d of them checked, %0d data misses",
                 WORDS, writes, reads, reads_known, data_misses);
        if (data_misses == 0 && reads_known > CYCLES / 10) begin
            $display("PASS sram_gates_tb %0d", WORDS);
        end else begin
            $display("FAIL sram_gates_tb %0d", WORDS);
        end
        $finish;
    end

endmodule

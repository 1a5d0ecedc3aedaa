// ---------------------------------------------------------------------------
// ahb_status_reset_tb.v   STATUS reads across the fall of rst_n
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module ahb_status_reset_tb;

    localparam real CLK_HALF    = 6.41;
    localparam real HCLK_HALF   = 10.0;
    localparam real HCLK_PHASE  = 3.7;

    localparam [11:0] A_STATUS = 12'h004;

    localparam        PHASES       = 24;
    localparam        LAST_EDGE    = 8;
    localparam        ERROR_EDGE   = 3;
    localparam [31:0] STATUS_UP    = 32'h0000_0009;
    localparam [31:0] STATUS_RESET = 32'h0000_0020;

    // ------------------------------------------------------------------
    // Clocks, resets and the unit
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

    reg         rst_n   = 1'b0;
    reg         hresetn = 1'b0;
    wire        core_rst_n;

    reg         hsel   = 1'b0;
    reg         hwrite = 1'b0;
    reg  [11:0] haddr  = 12'd0;
    reg  [1:0]  htrans = 2'b00;
    wire [31:0] hrdata;
    wire        hreadyout;
    wire        hresp;

    reg  [15:0] st_pkt_count    = 16'd0;
    reg  [15:0] st_abort_count  = 16'd0;
    reg  [15:0] st_noise_var    = 16'd0;
    reg  [31:0] st_tap0         = 32'd0;
    reg  [11:0] st_ready_cycles = 12'd0;
    reg  [1:0]  st_page_valid   = 2'd0;
    reg         st_in_use       = 1'b0;
    reg         st_in_use_valid = 1'b0;
    reg         st_busy         = 1'b0;

    fde_rst_sync u_rst_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .rst_n_sync (core_rst_n)
    );

    // single slave, so the bus's hready is the slave's own
    fde_ahb #(.NP_TAPS(1)) dut (
        .hclk            (hclk),
        .hresetn         (hresetn),
        .hsel            (hsel),
        .hwrite          (hwrite),
        .hready          (hreadyout),
        .haddr           (haddr),
        .htrans          (htrans),
        .hsize           (3'd2),
        .hwdata          (32'd0),
        .hrdata          (hrdata),
        .hreadyout       (hreadyout),
        .hresp           (hresp),
        .irq             (),
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .test_mode       (1'b0),
        .cfg_enable      (),
        .cfg_eq_enable   (),
        .cfg_np_enable   (),
        .st_pkt_count    (st_pkt_count),
        .st_abort_count  (st_abort_count),
        .st_noise_var    (st_noise_var),
        .st_tap0         (st_tap0),
        .st_tap1         (32'd0),
        .st_ready_cycles (st_ready_cycles),
        .st_page_valid   (st_page_valid),
        .st_in_use       (st_in_use),
        .st_in_use_valid (st_in_use_valid),
        .st_busy         (st_busy),
        .evt_sop         (1'b0),
        .evt_done        (1'b0),
        .evt_abort       (1'b0),
        .evt_overflow    (1'b0),
        .evt_switch      (1'b0)
    );

    // ------------------------------------------------------------------
    // Checks and counters
    // ------------------------------------------------------------------
    integer reads      = 0;
    integer failed     = 0;
    integer early_bits = 0;
    integer trial      = 0;
    real    phase      = 0.0;

    task check;
        input          condition;
        input [8*72:1] name;
        begin
            if (!condition) begin
                failed = failed + 1;
                $display("FAIL bench: %0s at %0.3f ns, trial %0d", name, $realtime, trial);
            end
        end
    endtask

    // Reads the data phase of the address phase at the edge just passed.
    task check_read;
        input integer  number;
        input [31:0]   expected;
        begin
            reads = reads + 1;
            if (!hreadyout || hresp) begin
                failed = failed + 1;
                $display("FAIL response: STATUS at H%0d did not complete OKAY, rst_n fell %0.3f ns after H0",
                         number, phase);
            end else if (hrdata !== expected) begin
                failed = failed + 1;
                if (hrdata[5] === expected[5] && hrdata[4:0] !== expected[4:0]) begin
                    early_bits = early_bits + 1;
                end
                $display("FAIL status: STATUS at H%0d read 0x%02h, expected 0x%02h, rst_n fell %0.3f ns after H0",
                         number, hrdata, expected, phase);
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Core status
    // ------------------------------------------------------------------
    // Page 0 valid and in use reads 0x09. The other fields change with the
    // trial, so a stale snapshot is seen in them too.
    task core_status_up;
        begin
            st_page_valid   = 2'b01;
            st_in_use       = 1'b0;
            st_in_use_valid = 1'b1;
            st_busy         = 1'b0;
            st_pkt_count    = 16'h1000 + trial;
            st_abort_count  = 16'h2000 + trial;
            st_noise_var    = 16'h3000 + trial;
            st_tap0         = 32'h4000_0000 + trial;
            st_ready_cycles = 12'h500 + trial;
        end
    endtask

    task core_status_reset;
        begin
            st_page_valid   = 2'b00;
            st_in_use       = 1'b0;
            st_in_use_valid = 1'b0;
            st_busy         = 1'b0;
            st_pkt_count    = 16'd0;
            st_abort_count  = 16'd0;
            st_noise_var    = 16'd0;
            st_tap0         = 32'd0;
            st_ready_cycles = 12'd0;
        end
    endtask

    // STATUS is read at every address phase from the fabric's release on.
    task wait_status;
        input [31:0] value;
        integer tries;
        begin
            tries = 0;
            @(posedge hclk);
            #0.5;
            while (hrdata !== value && tries < 200) begin
                @(posedge hclk);
                #0.5;
                tries = tries + 1;
            end
            check(hrdata === value, "STATUS reaches its value before the fall");
        end
    endtask

    // ------------------------------------------------------------------
    // Trials
    // ------------------------------------------------------------------
    // Each trial drops rst_n at its own phase after an hclk edge (H0) and
    // checks the STATUS read of every address phase from H0 to LAST_EDGE.
    // CORE_RESET reads 1 from H3, and bits 0 to 4 read 0 with it.
    integer    number;
    reg [31:0] expected;
    reg [7:0]  seen [1:LAST_EDGE];

    initial begin
        core_status_up;
        #200;
        @(posedge hclk);
        #1;
        hresetn = 1'b1;
        hsel    = 1'b1;
        haddr   = A_STATUS;
        htrans  = 2'b10;
        #150;
        rst_n = 1'b1;
        wait_status(STATUS_UP);

        for (trial = 0; trial < PHASES; trial = trial + 1) begin
            phase = 0.505 + 19.0 * trial / (PHASES - 1);

            // the snapshot handshake stands elsewhere at each fall
            repeat (trial % 7) @(posedge hclk);
            @(posedge hclk);
            #0.5;
            check_read(0, STATUS_UP);
            #(phase - 0.5);
            rst_n = 1'b0;
            core_status_reset;

            for (number = 1; number <= LAST_EDGE; number = number + 1) begin
                @(posedge hclk);
                #0.5;
                expected = (number >= ERROR_EDGE) ? STATUS_RESET : STATUS_UP;
                check_read(number, expected);
                seen[number] = hrdata[7:0];
            end
            $write("info rst_n %6.3f ns after H0, STATUS at H1 to H%0d:", phase, LAST_EDGE);
            for (number = 1; number <= LAST_EDGE; number = number + 1) begin
                $write(" %02h", seen[number]);
            end
            $display("");

            #(60 + 7 * (trial % 5));
            rst_n = 1'b1;
            core_status_up;
            wait_status(STATUS_UP);
        end

        $display("%0d reads, %0d failed, %0d with snapshot bits beside CORE_RESET", reads, failed, early_bits);
        if (failed == 0 && reads == PHASES * (LAST_EDGE + 1)) begin
            $display("PASS ahb_status_reset_tb");
        end else begin
            $display("FAIL ahb_status_reset_tb");
        end
        $finish;
    end

    // watchdog
    initial begin
        #500_000;
        $display("FAIL watchdog");
        $finish;
    end

endmodule

// ---------------------------------------------------------------------------
// ahb_tb.v   Unit test of the register file and crossings
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module ahb_tb;

    parameter NP_TAPS = 1;

    localparam real CLK_HALF    = 6.41;
    localparam real HCLK_HALF   = 10.0;
    localparam real HCLK_PHASE  = 3.7;
    localparam real HCLK_PERIOD = 20.0;

    localparam [11:0] A_CTRL         = 12'h000;
    localparam [11:0] A_STATUS       = 12'h004;
    localparam [11:0] A_IRQ_STATUS   = 12'h008;
    localparam [11:0] A_IRQ_ENABLE   = 12'h00C;
    localparam [11:0] A_PKT_COUNT    = 12'h010;
    localparam [11:0] A_EST_ABORTS   = 12'h014;
    localparam [11:0] A_NOISE_VAR    = 12'h018;
    localparam [11:0] A_TAP0         = 12'h01C;
    localparam [11:0] A_TAP1         = 12'h020;
    localparam [11:0] A_READY_CYCLES = 12'h024;
    localparam [11:0] A_ID           = 12'h028;

    localparam OKAY  = 0;
    localparam ERROR = 1;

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
    reg  [2:0]  hsize  = 3'd2;
    reg  [31:0] hwdata = 32'd0;
    wire [31:0] hrdata;
    wire        hreadyout;
    wire        hresp;
    wire        irq;

    reg  [15:0] st_pkt_count    = 16'd0;
    reg  [15:0] st_abort_count  = 16'd0;
    reg  [15:0] st_noise_var    = 16'd0;
    reg  [31:0] st_tap0         = 32'd0;
    reg  [31:0] st_tap1         = 32'd0;
    reg  [11:0] st_ready_cycles = 12'd0;
    reg  [1:0]  st_page_valid   = 2'd0;
    reg         st_in_use       = 1'b0;
    reg         st_in_use_valid = 1'b0;
    reg         st_busy         = 1'b0;
    reg  [4:0]  evt             = 5'd0;

    wire        cfg_enable;
    wire        cfg_eq_enable;
    wire        cfg_np_enable;
    wire [2:0]  cfg;

    assign cfg = {cfg_np_enable, cfg_eq_enable, cfg_enable};

    fde_rst_sync u_rst_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .rst_n_sync (core_rst_n)
    );

    // single slave, so the bus's hready is the slave's own
    fde_ahb #(.NP_TAPS(NP_TAPS)) dut (
        .hclk            (hclk),
        .hresetn         (hresetn),
        .hsel            (hsel),
        .hwrite          (hwrite),
        .hready          (hreadyout),
        .haddr           (haddr),
        .htrans          (htrans),
        .hsize           (hsize),
        .hwdata          (hwdata),
        .hrdata          (hrdata),
        .hreadyout       (hreadyout),
        .hresp           (hresp),
        .irq             (irq),
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .test_mode       (1'b0),
        .cfg_enable      (cfg_enable),
        .cfg_eq_enable   (cfg_eq_enable),
        .cfg_np_enable   (cfg_np_enable),
        .st_pkt_count    (st_pkt_count),
        .st_abort_count  (st_abort_count),
        .st_noise_var    (st_noise_var),
        .st_tap0         (st_tap0),
        .st_tap1         (st_tap1),
        .st_ready_cycles (st_ready_cycles),
        .st_page_valid   (st_page_valid),
        .st_in_use       (st_in_use),
        .st_in_use_valid (st_in_use_valid),
        .st_busy         (st_busy),
        .evt_sop         (evt[2]),
        .evt_done        (evt[0]),
        .evt_abort       (evt[1]),
        .evt_overflow    (evt[3]),
        .evt_switch      (evt[4])
    );

    // ------------------------------------------------------------------
    // Checks and counters
    // ------------------------------------------------------------------
    integer passed = 0;
    integer failed = 0;

    task check;
        input        condition;
        input [8*72:1] name;
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL %0s at %0t", name, $time);
            end
        end
    endtask

    task check_value;
        input [31:0]   actual;
        input [31:0]   expected;
        input [8*72:1] name;
        begin
            if (actual === expected) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL %0s at %0t: read 0x%08h, expected 0x%08h", name, $time, actual, expected);
            end
        end
    endtask

    // hclk edges since time zero, for edge arithmetic
    integer hedge = 0;
    always @(posedge hclk) begin
        hedge <= hedge + 1;
    end

    // AHB-Lite rules that hold at all times
    reg error_first = 1'b0;
    always @(posedge hclk) begin
        #0.5;
        if (hreadyout && hresp && !error_first) begin
            failed = failed + 1;
            $display("FAIL one-cycle ERROR at %0t", $time);
        end
        if (!hresetn && (!hreadyout || hresp || irq || hrdata !== 32'd0)) begin
            failed = failed + 1;
            $display("FAIL outputs not at reset values while hresetn is low at %0t", $time);
        end
        error_first = !hreadyout && hresp;
    end

    // edge at which the core registers last became available
    integer ready_rise_edge = 0;
    reg     ready_before    = 1'b0;
    always @(posedge hclk) begin
        #0.05;
        if (dut.core_ready === 1'b1 && !ready_before) begin
            ready_rise_edge = hedge;
        end
        ready_before = hresetn && (dut.core_ready === 1'b1);
    end

    // an event toggle must hold each level for at least four clk cycles
    reg  [4:0] toggle_before = 5'd0;
    real       toggle_time [0:4];
    integer    bit_index;
    initial begin
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin
            toggle_time[bit_index] = -100.0;
        end
    end
    always @(posedge clk) begin
        #0.1;
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin
            if (core_rst_n && dut.u_events.toggle_q[bit_index] !== toggle_before[bit_index]) begin
                if ($realtime - toggle_time[bit_index] < 51.0) begin
                    failed = failed + 1;
                    $display("FAIL event toggle changed twice within 51 ns at %0t", $time);
                end
                toggle_time[bit_index] = $realtime;
            end
        end
        toggle_before = dut.u_events.toggle_q;
    end

    // irq must stay low while this is set
    reg irq_forbidden = 1'b0;
    always @(posedge irq) begin
        if (irq_forbidden) begin
            failed = failed + 1;
            $display("FAIL irq rose during a reset check at %0t", $time);
        end
    end

    // ------------------------------------------------------------------
    // Bus functional model
    // ------------------------------------------------------------------
    integer    last_resp;
    integer    last_waits;
    reg [31:0] last_rdata;

    task next_hclk;
        begin
            @(posedge hclk);
            #1;
        end
    endtask

    task next_clk;
        begin
            @(posedge clk);
            #1;
        end
    endtask

    // Drives one address phase now (just after an hclk edge) and runs its
    // data phase to the end, checking the response cycle by cycle.
    task transfer;
        input        write;
        input [11:0] address;
        input [2:0]  size;
        input [31:0] wdata;
        reg          done;
        begin
            hsel   = 1'b1;
            hwrite = write;
            haddr  = address;
            htrans = 2'b10;
            hsize  = size;
            next_hclk;
            hsel   = 1'b0;
            htrans = 2'b00;
            hwrite = 1'b0;
            hwdata = wdata;
            last_waits = 0;
            done = 1'b0;
            while (!done) begin
                if (hreadyout && !hresp) begin
                    last_resp  = OKAY;
                    last_rdata = hrdata;
                    done = 1'b1;
                end else if (!hreadyout && hresp) begin
                    next_hclk;
                    check(hreadyout && hresp, "ERROR second cycle");
                    last_resp = ERROR;
                    done = 1'b1;
                end else if (!hreadyout) begin
                    last_waits = last_waits + 1;
                    next_hclk;
                end else begin
                    check(1'b0, "one-cycle ERROR in transfer");
                    last_resp = ERROR;
                    done = 1'b1;
                end
            end
        end
    endtask

    task write_reg;
        input [11:0] address;
        input [31:0] data;
        begin
            transfer(1'b1, address, 3'd2, data);
            check(last_resp == OKAY && last_waits == 0, "write OKAY with no wait");
            next_hclk;
        end
    endtask

    task read_reg;
        input [11:0]   address;
        input [31:0]   expected;
        input [8*72:1] name;
        begin
            transfer(1'b0, address, 3'd2, 32'd0);
            check(last_resp == OKAY && last_waits == 0, "read OKAY with no wait");
            check_value(last_rdata, expected, name);
            next_hclk;
        end
    endtask

    task read_quiet;
        input [11:0] address;
        begin
            transfer(1'b0, address, 3'd2, 32'd0);
            next_hclk;
        end
    endtask

    task expect_error;
        input          write;
        input [11:0]   address;
        input [2:0]    size;
        input [8*72:1] name;
        begin
            transfer(write, address, size, 32'hFFFF_FFFF);
            check(last_resp == ERROR, name);
            next_hclk;
        end
    endtask

    task wait_core_ready;
        integer tries;
        begin
            tries = 0;
            last_rdata = 32'h20;
            while (last_rdata[5] && tries < 200) begin
                read_quiet(A_STATUS);
                tries = tries + 1;
            end
            check(!last_rdata[5], "core registers become available");
        end
    endtask

    // ------------------------------------------------------------------
    // Core side helpers
    // ------------------------------------------------------------------
    task fire_events;
        input [4:0] mask;
        begin
            next_clk;
            evt = mask;
            next_clk;
            evt = 5'd0;
        end
    endtask

    task set_status;
        input [15:0] value;
        begin
            st_pkt_count    = value;
            st_abort_count  = value ^ 16'h00FF;
            st_noise_var    = value ^ 16'hFF00;
            st_tap0         = {value, ~value};
            st_tap1         = {~value, value};
            st_ready_cycles = value[11:0];
            st_page_valid   = value[1:0];
            st_in_use       = value[2];
            st_in_use_valid = value[3];
            st_busy         = value[4];
        end
    endtask

    // Releases rst_n just after a clk edge chosen so that C2 lies at least
    // 2 ns from every hclk edge, and returns at C2.
    real c2_time;
    task release_core;
        real candidate;
        real offset;
        reg  found;
        begin
            found = 1'b0;
            while (!found) begin
                @(posedge clk);
                candidate = $realtime + 4.0 * CLK_HALF;
                offset = candidate - HCLK_PHASE - HCLK_HALF;
                offset = offset - HCLK_PERIOD * $floor(offset / HCLK_PERIOD);
                found = (offset > 2.0) && (offset < 18.0);
            end
            #1;
            rst_n = 1'b1;
            @(posedge clk);
            @(posedge clk);
            c2_time = $realtime;
        end
    endtask

    // Asserts rst_n 10 ns after an hclk edge and returns at that time.
    task assert_core;
        begin
            @(posedge hclk);
            #10;
            rst_n = 1'b0;
        end
    endtask

    task release_fabric;
        begin
            @(posedge hclk);
            #1;
            hresetn = 1'b1;
        end
    endtask

    // ------------------------------------------------------------------
    // CTRL delivery log
    // ------------------------------------------------------------------
    reg  [2:0] cfg_seen [0:15];
    integer    cfg_count = 0;
    real       cfg_time;
    always @(cfg) begin
        if (cfg_count < 16) begin
            cfg_seen[cfg_count] = cfg;
        end
        cfg_count = cfg_count + 1;
    end

    // returns just after the clk edge at which the copy took the value
    task wait_cfg;
        input [2:0] value;
        begin
            cfg_time = $realtime;
            while (cfg !== value) begin
                @(posedge clk);
                #0.1;
                cfg_time = $realtime - 0.1;
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------
    integer    i;
    integer    k;
    integer    edge_base;
    integer    window_edge;
    integer    ready_edge;
    real       t_start;
    real       t_write;
    real       worst;
    reg [31:0] value;
    reg [31:0] expected_status;
    reg [2:0]  previous_cfg;
    reg [2:0]  written_cfg;
    reg [15:0] counter;
    reg        counting;
    real       count_start;

    // free-running status counter for the coherence test
    always @(posedge clk) begin
        if (counting) begin
            counter <= counter + 16'd1;
        end
    end
    always @(counter) begin
        if (counting) begin
            set_status(counter);
        end
    end

    initial begin
        counting = 1'b0;
        counter  = 16'd0;

        // --------------------------------------------------------------
        // Power-up and the first access after the fabric reset
        // --------------------------------------------------------------
        #200;
        release_fabric;
        transfer(1'b0, A_STATUS, 3'd2, 32'd0);
        check(last_resp == OKAY && last_waits == 0, "first address phase after hresetn accepted");
        check_value(last_rdata, 32'h0000_0020, "STATUS at E1 with the core in reset");
        next_hclk;
        expect_error(1'b0, A_PKT_COUNT, 3'd2, "core register ERROR while the core is in reset");
        read_reg(A_CTRL, 32'h7, "CTRL reset value");
        read_reg(A_ID, 32'h4644_4500 + NP_TAPS, "ID value");
        check(cfg === 3'b111, "core CTRL copy at its default in reset");

        release_core;
        wait_core_ready;

        // --------------------------------------------------------------
        // Reset values
        // --------------------------------------------------------------
        read_reg(A_CTRL,         32'h0000_0007, "CTRL reset value");
        read_reg(A_STATUS,       32'h0000_0000, "STATUS after both resets");
        read_reg(A_IRQ_STATUS,   32'h0000_0000, "IRQ_STATUS reset value");
        read_reg(A_IRQ_ENABLE,   32'h0000_0000, "IRQ_ENABLE reset value");
        read_reg(A_PKT_COUNT,    32'h0000_0000, "PKT_COUNT reset value");
        read_reg(A_EST_ABORTS,   32'h0000_0000, "EST_ABORTS reset value");
        read_reg(A_NOISE_VAR,    32'h0000_0000, "NOISE_VAR reset value");
        read_reg(A_TAP0,         32'h0000_0000, "TAP0 reset value");
        read_reg(A_TAP1,         32'h0000_0000, "TAP1 reset value");
        read_reg(A_READY_CYCLES, 32'h0000_0000, "READY_CYCLES reset value");
        read_reg(A_ID,           32'h4644_4500 + NP_TAPS, "ID reset value");
        check(irq === 1'b0, "irq low after reset");
        check(cfg === 3'b111, "core CTRL copy 0x7 after reset");
        $display("PASS reset values");

        // --------------------------------------------------------------
        // Every register
        // --------------------------------------------------------------
        write_reg(A_CTRL, 32'hFFFF_FFFA);
        t_write = $realtime - 1.0;
        read_reg(A_CTRL, 32'h0000_0002, "CTRL write and readback");
        wait_cfg(3'b010);
        $display("info CTRL write to core copy: %0.1f ns", cfg_time - t_write);
        check(cfg_time - t_write < 100.0, "CTRL reaches the core within 100 ns");
        write_reg(A_CTRL, 32'h0000_0007);
        wait_cfg(3'b111);

        write_reg(A_IRQ_ENABLE, 32'hFFFF_FFFF);
        read_reg(A_IRQ_ENABLE, 32'h0000_001F, "IRQ_ENABLE write and readback");
        write_reg(A_IRQ_ENABLE, 32'h0000_0000);
        read_reg(A_IRQ_ENABLE, 32'h0000_0000, "IRQ_ENABLE cleared");

        set_status(16'hA5C3);
        st_tap0 = 32'hDEAD_BEEF;
        st_tap1 = 32'h0123_4567;
        #500;
        next_hclk;
        expected_status = {25'd0, 1'b0, 1'b0, 5'b00011};
        read_reg(A_STATUS,       expected_status, "STATUS fields from the core");
        read_reg(A_PKT_COUNT,    32'h0000_A5C3, "PKT_COUNT from the core");
        read_reg(A_EST_ABORTS,   32'h0000_A53C, "EST_ABORTS from the core");
        read_reg(A_NOISE_VAR,    32'h0000_5AC3, "NOISE_VAR from the core");
        read_reg(A_TAP0,         32'hDEAD_BEEF, "TAP0 from the core");
        read_reg(A_TAP1,         (NP_TAPS > 1) ? 32'h0123_4567 : 32'd0, "TAP1 from the core");
        read_reg(A_READY_CYCLES, 32'h0000_05C3, "READY_CYCLES from the core");

        for (i = 1; i <= 10; i = i + 1) begin
            if (i != 2 && i != 3) begin
                write_reg(i * 4, 32'hFFFF_FFFF);
            end
        end
        read_reg(A_STATUS,       expected_status, "STATUS ignores writes");
        read_reg(A_PKT_COUNT,    32'h0000_A5C3, "PKT_COUNT ignores writes");
        read_reg(A_TAP0,         32'hDEAD_BEEF, "TAP0 ignores writes");
        read_reg(A_READY_CYCLES, 32'h0000_05C3, "READY_CYCLES ignores writes");
        read_reg(A_ID,           32'h4644_4500 + NP_TAPS, "ID ignores writes");
        set_status(16'h0000);
        $display("PASS every register");

        // --------------------------------------------------------------
        // IDLE and BUSY
        // --------------------------------------------------------------
        for (i = 0; i < 2; i = i + 1) begin
            hsel   = 1'b1;
            hwrite = i[0];
            haddr  = A_PKT_COUNT;
            htrans = i[1:0];
            hsize  = 3'd0;
            next_hclk;
            hsel   = 1'b0;
            htrans = 2'b00;
            check(hreadyout && !hresp, "IDLE or BUSY zero-wait OKAY");
            next_hclk;
        end
        hsize = 3'd2;
        $display("PASS IDLE and BUSY");

        // --------------------------------------------------------------
        // ERROR responses
        // --------------------------------------------------------------
        for (i = 0; i < 8; i = i + 1) begin
            if (i != 2) begin
                expect_error(1'b0, A_CTRL, i[2:0], "ERROR for a read of another size");
                expect_error(1'b1, A_CTRL, i[2:0], "ERROR for a write of another size");
            end
        end
        expect_error(1'b0, 12'h001, 3'd2, "ERROR for an unaligned address");
        expect_error(1'b0, 12'h002, 3'd2, "ERROR for an unaligned address");
        expect_error(1'b0, 12'h02C, 3'd2, "ERROR for an unmapped address");
        expect_error(1'b1, 12'h030, 3'd2, "ERROR for an unmapped address");
        expect_error(1'b0, 12'h040, 3'd2, "ERROR for an unmapped address");
        expect_error(1'b0, 12'hFFC, 3'd2, "ERROR for an unmapped address");
        read_reg(A_CTRL, 32'h7, "CTRL unchanged by refused writes");
        $display("PASS ERROR responses");

        // --------------------------------------------------------------
        // Read in the data phase of a write
        // --------------------------------------------------------------
        hsel = 1'b1;
        hwrite = 1'b1;
        haddr = A_CTRL;
        htrans = 2'b10;
        hsize = 3'd2;
        next_hclk;
        hwrite = 1'b0;
        hwdata = 32'h5;
        check(hreadyout && !hresp, "write data phase with no wait");
        next_hclk;
        hsel = 1'b0;
        htrans = 2'b00;
        check(!hreadyout && !hresp, "read after a write waits one cycle");
        next_hclk;
        check(hreadyout && !hresp, "read after a write completes");
        check_value(hrdata, 32'h5, "read after a write returns the new value");
        next_hclk;

        fire_events(5'b00100);
        #300;
        next_hclk;
        hsel = 1'b1;
        hwrite = 1'b1;
        haddr = A_IRQ_STATUS;
        htrans = 2'b10;
        next_hclk;
        hwrite = 1'b0;
        hwdata = 32'h4;
        next_hclk;
        hsel = 1'b0;
        htrans = 2'b00;
        next_hclk;
        check(hreadyout && !hresp, "read of IRQ_STATUS after clearing completes");
        check_value(hrdata, 32'h0, "read after a W1C write returns the cleared value");
        next_hclk;

        hsel = 1'b1;
        hwrite = 1'b0;
        haddr = A_CTRL;
        htrans = 2'b10;
        next_hclk;
        haddr = A_ID;
        check(hreadyout && !hresp, "first of two reads");
        next_hclk;
        hsel = 1'b0;
        htrans = 2'b00;
        check(hreadyout && !hresp, "read after a read has no wait");
        check_value(hrdata, 32'h4644_4500 + NP_TAPS, "second of two reads");
        next_hclk;
        write_reg(A_CTRL, 32'h7);
        wait_cfg(3'b111);
        $display("PASS read after write");

        // --------------------------------------------------------------
        // Events and interrupt
        // --------------------------------------------------------------
        worst = 0.0;
        for (i = 0; i < 5; i = i + 1) begin
            write_reg(A_IRQ_ENABLE, 32'h1 << i);
            next_clk;
            evt = 5'd1 << i;
            t_start = $realtime - 1.0;
            next_clk;
            evt = 5'd0;
            while (dut.u_regs.irq_status_q[i] !== 1'b1) begin
                @(posedge hclk);
            end
            if ($realtime - t_start > worst) begin
                worst = $realtime - t_start;
            end
            @(posedge hclk);
            #0.5;
            check(irq === 1'b1, "irq one edge after IRQ_STATUS");
            next_hclk;
            read_reg(A_IRQ_STATUS, 32'h1 << i, "event sets its own bit");
            write_reg(A_IRQ_STATUS, 32'h1 << i);
            next_hclk;
            check(irq === 1'b0, "irq falls after clearing");
            read_reg(A_IRQ_STATUS, 32'h0, "W1C clears the bit");
        end
        $display("info event to IRQ_STATUS: %0.1f ns at most", worst);
        check(worst <= 160.0, "event reaches IRQ_STATUS within 160 ns");

        write_reg(A_IRQ_ENABLE, 32'h0);
        fire_events(5'b00001);
        #300;
        check(irq === 1'b0, "irq stays low while disabled");
        write_reg(A_IRQ_ENABLE, 32'h1);
        next_hclk;
        next_hclk;
        check(irq === 1'b1, "irq rises when enabled");
        write_reg(A_IRQ_ENABLE, 32'h0);
        write_reg(A_IRQ_STATUS, 32'h1F);

        // two or three events in consecutive cycles set the bit once
        for (k = 2; k <= 3; k = k + 1) begin
            next_clk;
            evt = 5'b01000;
            for (i = 0; i < k; i = i + 1) begin
                next_clk;
            end
            evt = 5'd0;
            #300;
            read_reg(A_IRQ_STATUS, 32'h8, "events in a burst set their bit");
            write_reg(A_IRQ_STATUS, 32'h8);
            read_reg(A_IRQ_STATUS, 32'h0, "burst bit cleared once");
        end
        $display("PASS events and interrupt");

        // --------------------------------------------------------------
        // W1C and an event at the same edge
        // --------------------------------------------------------------
        for (k = 0; k < 5; k = k + 1) begin
            fire_events(5'd1 << k);
            #300;
            next_hclk;
            fire_events(5'd1 << k);
            // the event is one edge from its detector once delay1 moves
            while (dut.u_events.delay1_q[k] === dut.u_events.delay2_q[k]) begin
                next_hclk;
            end
            hsel = 1'b1;
            hwrite = 1'b1;
            haddr = A_IRQ_STATUS;
            htrans = 2'b10;
            next_hclk;
            hsel = 1'b0;
            htrans = 2'b00;
            hwrite = 1'b0;
            hwdata = 32'h1F;
            check(dut.u_regs.events[k] === 1'b1 && dut.u_slave.wr_en === 1'b1, "event and W1C meet at one edge");
            next_hclk;
            read_reg(A_IRQ_STATUS, 32'h1 << k, "event wins over W1C at the same edge");
            write_reg(A_IRQ_STATUS, 32'h1F);
            read_reg(A_IRQ_STATUS, 32'h0, "bit clears without an event");
        end
        $display("PASS W1C against an event");

        // --------------------------------------------------------------
        // CTRL writes while a transfer is outstanding
        // --------------------------------------------------------------
        cfg_count = 0;
        hsel = 1'b1;
        hwrite = 1'b1;
        haddr = A_CTRL;
        htrans = 2'b10;
        next_hclk;
        hwdata = 32'h1;
        next_hclk;
        hwdata = 32'h2;
        next_hclk;
        hwdata = 32'h4;
        hwrite = 1'b0;
        haddr = A_STATUS;
        next_hclk;
        hsel = 1'b0;
        htrans = 2'b00;
        check(!hreadyout, "STATUS read after a CTRL write waits");
        next_hclk;
        check(hrdata[6] === 1'b1, "CTRL_PENDING set after a CTRL write");
        next_hclk;
        read_reg(A_CTRL, 32'h4, "CTRL reads the newest value");
        #600;
        read_reg(A_STATUS, 32'h0, "CTRL_PENDING clears");
        check(cfg_count == 2 && cfg_seen[0] === 3'b001 && cfg_seen[1] === 3'b100,
              "outstanding transfer then the newest value");
        write_reg(A_CTRL, 32'h7);
        next_hclk;
        transfer(1'b0, A_STATUS, 3'd2, 32'd0);
        check(last_rdata[6] === 1'b1, "CTRL_PENDING while the transfer is unacknowledged");
        check(dut.u_regs.ctrl_dirty_q === 1'b0, "CTRL_PENDING read after the send");
        next_hclk;
        wait_cfg(3'b111);
        $display("PASS CTRL writes while outstanding");

        // --------------------------------------------------------------
        // Snapshot coherence and age
        // --------------------------------------------------------------
        counter = 16'd0;
        counting = 1'b1;
        count_start = $realtime;
        #400;
        worst = 0.0;
        value = 32'd0;
        for (i = 0; i < 60; i = i + 1) begin
            transfer(1'b0, (i % 3 == 0) ? A_TAP0 : ((i % 3 == 1) ? A_PKT_COUNT : A_TAP1), 3'd2, 32'd0);
            if (i % 3 == 0) begin
                check(last_rdata[31:16] === ~last_rdata[15:0], "TAP0 halves from one snapshot");
                check(last_rdata[31:16] >= value[15:0], "snapshots in order");
                value = {16'd0, last_rdata[31:16]};
                // the value was replaced (counter+1) at count_start + (n + 1) clk periods
                t_start = $realtime - 1.0 - HCLK_PERIOD - (count_start + (value + 1) * 2.0 * CLK_HALF);
                if (t_start > worst) begin
                    worst = t_start;
                end
            end
            next_hclk;
        end
        counting = 1'b0;
        $display("info snapshot age: %0.1f ns at most", worst);
        check(worst <= 350.0, "snapshot at most 350 ns old");
        set_status(16'd0);
        $display("PASS snapshot coherence");

        // --------------------------------------------------------------
        // Core-reset ERROR window, start
        // --------------------------------------------------------------
        for (k = 2; k <= 3; k = k + 1) begin
            assert_core;
            edge_base = hedge;
            while (hedge < edge_base + k - 1) begin
                next_hclk;
            end
            #0.5;
            transfer(1'b0, A_PKT_COUNT, 3'd2, 32'd0);
            check(last_resp == ((k == 2) ? OKAY : ERROR), "window start at H3");
            next_hclk;
            #100;
            release_core;
            wait_core_ready;
        end
        $display("PASS ERROR window start");

        // --------------------------------------------------------------
        // Core reset alone, mid-traffic, with the window end
        // --------------------------------------------------------------
        for (k = 3; k <= 4; k = k + 1) begin
            write_reg(A_CTRL, 32'h2);
            wait_cfg(3'b010);
            fire_events(5'b11111);
            #300;
            write_reg(A_IRQ_STATUS, 32'h1F);
            write_reg(A_IRQ_ENABLE, 32'h1F);
            counting = 1'b1;
            #400;
            irq_forbidden = 1'b1;
            assert_core;
            #1;
            check(cfg === 3'b111, "core CTRL copy at its default in reset");
            #100;
            next_hclk;
            read_reg(A_STATUS, 32'h20, "STATUS in a core reset");
            expect_error(1'b0, A_TAP0, 3'd2, "core register ERROR in a core reset");
            expect_error(1'b1, A_READY_CYCLES, 3'd2, "core register ERROR in a core reset");
            read_reg(A_IRQ_STATUS, 32'h0, "no event from a core reset");
            if (k == 4) begin
                write_reg(A_CTRL, 32'h6);
            end
            counting = 1'b0;
            set_status(16'd0);
            release_core;
            @(posedge hclk);
            #1;
            edge_base = hedge;
            while (hedge < edge_base + k - 2) begin
                next_hclk;
            end
            #0.5;
            transfer(1'b0, A_PKT_COUNT, 3'd2, 32'd0);
            check(last_resp == ((k == 3) ? ERROR : OKAY), "window end between H3 and H4");
            if (k == 4) begin
                check_value(last_rdata, 32'h0, "first access after the window reads the reset state");
            end
            next_hclk;
            wait_cfg((k == 3) ? 3'b010 : 3'b110);
            $display("info core release to CTRL repeat: %0.1f ns", cfg_time - c2_time);
            check(cfg_time - c2_time <= 300.0, "CTRL repeated within 300 ns of C2");
            #500;
            read_reg(A_IRQ_STATUS, 32'h0, "no event after a core reset");
            irq_forbidden = 1'b0;
            write_reg(A_IRQ_ENABLE, 32'h0);
        end
        write_reg(A_CTRL, 32'h7);
        wait_cfg(3'b111);
        $display("PASS core reset alone and ERROR window end");

        // --------------------------------------------------------------
        // Fabric reset alone, mid-traffic and during a CTRL transfer
        // --------------------------------------------------------------
        worst = 0.0;
        for (k = 0; k < 8; k = k + 1) begin
            write_reg(A_CTRL, 32'h5);
            wait_cfg(3'b101);
            fire_events(5'b11111);
            counting = 1'b1;
            #300;
            cfg_count = 0;
            hsel = 1'b1;
            hwrite = 1'b1;
            haddr = A_CTRL;
            htrans = 2'b10;
            next_hclk;
            hsel = 1'b0;
            htrans = 2'b00;
            hwdata = 32'h3;
            for (i = 0; i < k; i = i + 1) begin
                next_hclk;
            end
            #2;
            hresetn = 1'b0;
            #1;
            check(hreadyout && !hresp && !irq && hrdata === 32'd0, "outputs at reset values in hresetn");
            // a transfer offered during the reset is never taken
            hsel = 1'b1;
            hwrite = 1'b1;
            haddr = A_IRQ_ENABLE;
            htrans = 2'b10;
            for (i = 0; i < 6; i = i + 1) begin
                next_hclk;
                hwdata = 32'h1F;
            end
            hsel = 1'b0;
            htrans = 2'b00;
            previous_cfg = cfg;
            release_fabric;
            edge_base = hedge;
            transfer(1'b0, A_ID, 3'd2, 32'd0);
            check(last_resp == OKAY, "first address phase after hresetn accepted");
            next_hclk;
            read_reg(A_CTRL, 32'h7, "CTRL readback at its default after hresetn");
            read_reg(A_IRQ_ENABLE, 32'h0, "no transfer taken during hresetn");
            while (dut.core_ready !== 1'b1) begin
                @(posedge hclk);
                #0.1;
            end
            window_edge = ready_rise_edge - edge_base + 1;
            if (window_edge > worst) begin
                worst = window_edge;
            end
            check(window_edge >= 7 && window_edge <= 16, "core registers available between E7 and E16");
            #300;
            counting = 1'b0;
            check((cfg === 3'b101 || cfg === 3'b011) && cfg_count <= 1, "core keeps a written CTRL word");
            check(cfg === previous_cfg, "core CTRL copy unchanged by the fabric reset");
            read_reg(A_IRQ_STATUS, 32'h0, "no event from a fabric reset");
            $display("info fabric reset %0d: core took %0s, registers from E%0d", k,
                     (cfg === 3'b011) ? "the new word" : "the old word", window_edge);
            set_status(16'd0);
        end
        check(worst >= 7, "window end lies in range");

        // no CTRL written since the fabric reset: no repeat
        assert_core;
        #100;
        release_core;
        wait_core_ready;
        #400;
        check(cfg === 3'b111, "no CTRL repeat without a write since hresetn");
        $display("PASS fabric reset alone");

        // --------------------------------------------------------------
        // Resets at random points of CTRL traffic
        // --------------------------------------------------------------
        value = 32'd7;
        for (k = 0; k < 40; k = k + 1) begin
            written_cfg = $random;
            write_reg(A_CTRL, {29'd0, written_cfg});
            for (i = 0; i < (k % 9); i = i + 1) begin
                next_hclk;
            end
            #(k % 7);
            if (k % 2 == 0) begin
                rst_n = 1'b0;
                #(100 + 3 * k);
                release_core;
                wait_core_ready;
                #400;
                check(cfg === written_cfg, "CTRL delivered after a core reset at a random point");
            end else begin
                hresetn = 1'b0;
                #(100 + 3 * k);
                release_fabric;
                wait_core_ready;
                read_reg(A_CTRL, 32'h7, "CTRL default after hresetn");
                #400;
                check(!dut.u_ctrl.src_busy, "CTRL handshake idle after a fabric reset");
                write_reg(A_CTRL, {29'd0, ~written_cfg});
                #400;
                check(cfg === ~written_cfg, "CTRL delivered after a fabric reset at a random point");
            end
        end
        $display("PASS random resets");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed == 0) begin
            $display("PASS ahb_tb NP_TAPS=%0d", NP_TAPS);
        end else begin
            $display("FAIL ahb_tb NP_TAPS=%0d", NP_TAPS);
        end
        $finish;
    end

    // watchdog
    initial begin
        #2_000_000;
        $display("FAIL watchdog");
        $finish;
    end

endmodule

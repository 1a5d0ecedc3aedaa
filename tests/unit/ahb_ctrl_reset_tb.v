// ---------------------------------------------------------------------------
// ahb_ctrl_reset_tb.v   CTRL crossing across a core reset
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module ahb_ctrl_reset_tb;

    localparam real CLK_HALF    = 6.41;
    localparam real CLK_PERIOD  = 12.82;
    localparam real HCLK_HALF   = 10.0;
    localparam real HCLK_PHASE  = 3.7;
    localparam real HCLK_PERIOD = 20.0;
    localparam real RECOVERY    = 2.0;

    localparam [11:0] A_CTRL   = 12'h000;
    localparam [11:0] A_STATUS = 12'h004;

    localparam PHASES    = 80;
    localparam WIDTHS    = 3;
    localparam SCHEDULES = 35;
    localparam SHOWN     = 12;
    localparam E_READS   = 24;

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------
    // clk may be held low for part of one period while rst_n is low, which
    // moves its edges to the phase that a trial asks for. Every clk-domain
    // register of the unit is in reset then.
    reg  clk  = 1'b0;
    reg  hclk = 1'b0;
    real clk_resume = 0.0;
    real clk_rise   = 0.0;

    initial begin
        #(CLK_HALF);
        forever begin
            clk = 1'b1;
            clk_rise = $realtime;
            #(CLK_HALF);
            clk = 1'b0;
            #(CLK_HALF);
            if (clk_resume > $realtime) begin
                #(clk_resume - $realtime);
            end
        end
    end

    initial begin
        #(HCLK_PHASE);
        forever #(HCLK_HALF) hclk = ~hclk;
    end

    // hclk edges since time zero; edge n rises at hclk_edge_time(n)
    integer hedge = 0;
    always @(posedge hclk) begin
        hedge <= hedge + 1;
    end

    function real hclk_edge_time;
        input integer number;
        begin
            hclk_edge_time = HCLK_PHASE + HCLK_HALF + HCLK_PERIOD * (number - 1);
        end
    endfunction

    // ------------------------------------------------------------------
    // Unit
    // ------------------------------------------------------------------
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

    wire        cfg_enable;
    wire        cfg_eq_enable;
    wire        cfg_np_enable;

    fde_rst_sync u_rst_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .rst_n_sync (core_rst_n)
    );

    // The ECO revision's cfg_bit_invert is left open, so that one bench
    // elaborates on both revisions. The copy is read whole from the
    // crossing's own output, which drives the cfg ports.
    fde_ahb #(.NP_TAPS(1)) dut (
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
        .st_pkt_count    (16'd0),
        .st_abort_count  (16'd0),
        .st_noise_var    (16'd0),
        .st_tap0         (32'd0),
        .st_tap1         (32'd0),
        .st_ready_cycles (12'd0),
        .st_page_valid   (2'd0),
        .st_in_use       (1'b0),
        .st_in_use_valid (1'b0),
        .st_busy         (1'b0),
        .evt_sop         (1'b0),
        .evt_done        (1'b0),
        .evt_abort       (1'b0),
        .evt_overflow    (1'b0),
        .evt_switch      (1'b0)
    );

    wire [3:0] core_word;
    assign core_word = dut.u_ctrl.dst_word;

    // ------------------------------------------------------------------
    // Checks and counters
    // ------------------------------------------------------------------
    integer trial  = 0;
    integer clean  = 0;
    integer failed = 0;

    localparam LEGAL    = 0;
    localparam SETTLED  = 1;
    localparam PENDING  = 2;
    localparam HELD     = 3;
    localparam BENCH    = 4;
    localparam SPURIOUS = 5;
    localparam FIRST    = 6;
    localparam CHECKS   = 7;

    integer misses     [0:CHECKS-1];
    integer trial_miss [0:CHECKS-1];
    integer failed_trials [0:CHECKS-1];
    integer check_index;

    initial begin
        for (check_index = 0; check_index < CHECKS; check_index = check_index + 1) begin
            misses[check_index]        = 0;
            trial_miss[check_index]    = 0;
            failed_trials[check_index] = 0;
        end
    end

    // A miss is printed in full for the first SHOWN of its kind only.
    task miss;
        input integer kind;
        begin
            failed = failed + 1;
            misses[kind] = misses[kind] + 1;
            trial_miss[kind] = trial_miss[kind] + 1;
        end
    endtask

    function shown;
        input integer kind;
        begin
            shown = misses[kind] <= SHOWN;
        end
    endfunction

    task check;
        input          condition;
        input [8*72:1] name;
        begin
            if (!condition) begin
                miss(BENCH);
                if (shown(BENCH)) begin
                    $display("FAIL bench: %0s at %0.3f ns, trial %0d", name, $realtime, trial);
                end
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Trial state
    // ------------------------------------------------------------------
    integer    t_count;
    integer    t_width;
    integer    t_first;
    integer    t_second;
    real       t_phase;
    real       c2_time     = 0.0;
    integer    h0_edge     = 0;
    reg        after_c2    = 1'b0;
    reg [3:0]  ctrl_mask   = 4'hF;
    reg [3:0]  ctrl_expect = 4'h7;
    reg [15:0] written_set = 16'h0080;
    reg [15:0] kept_set    = 16'h0000;
    reg        unwritten   = 1'b0;
    integer    ready_read  = 0;

    task trial_name;
        begin
            if (trial == 0) begin
                $write("before the first trial");
            end else begin
                $write("trial %0d (transfers %0d, rst_n low %0d ns, C2 %0.3f ns after H0",
                       trial, t_count, t_width, t_phase);
                if (t_first > 0) begin
                    $write(", CTRL written at H%0d", t_first);
                end
                if (t_second > 0) begin
                    $write(" and H%0d", t_second);
                end
                $write(")");
            end
        end
    endtask

    function integer h_number;
        input integer number;
        begin
            h_number = number - h0_edge;
        end
    endfunction

    // C2 is clk edge 2 of the count
    function integer c_number;
        input real at;
        begin
            c_number = 2 + $rtoi((at - c2_time) / CLK_PERIOD + 100.5) - 100;
        end
    endfunction

    // ------------------------------------------------------------------
    // Core copy at every clk edge
    // ------------------------------------------------------------------
    always @(posedge clk) begin
        #0.1;
        if (^core_word === 1'bx || !written_set[core_word] && !kept_set[core_word]) begin
            miss(LEGAL);
            if (shown(LEGAL)) begin
                $write("FAIL legal: core copy 0x%h at C%0d was never written, ", core_word, c_number($realtime - 0.1));
                trial_name;
                $display("");
            end
        end
    end

    // ------------------------------------------------------------------
    // Held word against the take edge
    // ------------------------------------------------------------------
    // The simulator models no metastable capture, so the hazard is checked
    // as a sequence: the held word must be four clk periods old at every
    // edge that loads the core copy, and must not change within one clk
    // period after such an edge.
    real held_time = -1000.0;
    real take_time = -1000.0;

    always @(dut.u_ctrl.held_q) begin
        held_time = $realtime;
        if (held_time - take_time < CLK_PERIOD) begin
            miss(HELD);
            if (shown(HELD)) begin
                $write("FAIL held: held word changed to 0x%h at H%0d + %0.3f ns, %0.3f ns after the take edge C%0d, ",
                       dut.u_ctrl.held_q, h_number(hedge), $realtime - hclk_edge_time(hedge),
                       held_time - take_time, c_number(take_time));
                trial_name;
                $display("");
            end
        end
    end

    always @(posedge clk) begin
        if (dut.u_ctrl.dst_load === 1'b1) begin
            take_time = $realtime;
            if (take_time - held_time < 4.0 * CLK_PERIOD - 0.001) begin
                miss(HELD);
                if (shown(HELD)) begin
                    $write("FAIL held: take edge C%0d %0.3f ns after the held word changed to 0x%h, ",
                           c_number(take_time), take_time - held_time, dut.u_ctrl.held_q);
                    trial_name;
                    $display("");
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // First served edge and first send after C2
    // ------------------------------------------------------------------
    // Both are sampled before the edge's own updates, so the edge is the
    // one that hedge counts next.
    integer up_edge   = 0;
    integer send_edge = 0;
    always @(posedge hclk) begin
        if (after_c2 && up_edge == 0 && dut.core_ready === 1'b1) begin
            up_edge = hedge + 1;
        end
        if (after_c2 && send_edge == 0 && dut.u_ctrl.src_accept === 1'b1) begin
            send_edge = hedge + 1;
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

    // Drives one address phase now (just after an hclk edge) and runs its
    // data phase to the end.
    task transfer;
        input        write;
        input [11:0] address;
        input [31:0] wdata;
        reg          done;
        begin
            hsel   = 1'b1;
            hwrite = write;
            haddr  = address;
            htrans = 2'b10;
            hsize  = 3'd2;
            next_hclk;
            hsel   = 1'b0;
            htrans = 2'b00;
            hwrite = 1'b0;
            hwdata = wdata;
            last_waits = 0;
            done = 1'b0;
            while (!done) begin
                if (hreadyout && !hresp) begin
                    last_resp  = 0;
                    last_rdata = hrdata;
                    done = 1'b1;
                end else if (!hreadyout && !hresp) begin
                    last_waits = last_waits + 1;
                    next_hclk;
                end else begin
                    next_hclk;
                    last_resp = 1;
                    done = 1'b1;
                end
            end
        end
    endtask

    task write_reg;
        input [11:0] address;
        input [31:0] data;
        begin
            if (address == A_CTRL) begin
                written_set[data[3:0] & ctrl_mask] = 1'b1;
            end
            transfer(1'b1, address, data);
            check(last_resp == 0 && last_waits == 0, "write OKAY with no wait");
            next_hclk;
            if (address == A_CTRL) begin
                ctrl_expect = data[3:0] & ctrl_mask;
            end
        end
    endtask

    task read_reg;
        input [11:0] address;
        begin
            transfer(1'b0, address, 32'd0);
            check(last_resp == 0, "read OKAY");
            next_hclk;
        end
    endtask

    task wait_core_ready;
        integer tries;
        begin
            tries = 0;
            last_rdata = 32'h20;
            while (last_rdata[5] && tries < 200) begin
                read_reg(A_STATUS);
                tries = tries + 1;
            end
            check(!last_rdata[5], "core registers become available");
        end
    endtask

    task wait_delivered;
        integer tries;
        begin
            tries = 0;
            last_rdata = 32'h40;
            while (last_rdata[6] && tries < 100) begin
                read_reg(A_STATUS);
                tries = tries + 1;
            end
            check(!last_rdata[6], "CTRL_PENDING clears after a write");
        end
    endtask

    // ------------------------------------------------------------------
    // Pipelined bus during a trial
    // ------------------------------------------------------------------
    // STATUS is read at every edge that no scheduled write needs. A read in
    // the data phase of a write waits one cycle, so the edge before a write
    // that follows a write closely is left idle to keep each write at its
    // edge.
    reg        bus_auto     = 1'b0;
    reg        polling      = 1'b0;
    integer    write_edge [0:1];
    reg [3:0]  write_value [0:1];
    reg        addr_valid   = 1'b0;
    reg        addr_write   = 1'b0;
    reg [3:0]  addr_value   = 4'd0;
    reg        data_valid   = 1'b0;
    reg        data_write   = 1'b0;
    reg [3:0]  data_value   = 4'd0;
    reg        ready_before = 1'b1;
    reg        landed       = 1'b0;
    reg [3:0]  landed_value = 4'd0;
    reg        sampled_write;
    reg [3:0]  core_at_edge;
    reg [3:0]  expect_at_edge;
    integer    slot;
    integer    pending_at [0:63];
    integer    edge_index;

    initial begin
        for (edge_index = 0; edge_index < 64; edge_index = edge_index + 1) begin
            pending_at[edge_index] = 0;
        end
    end

    initial begin
        write_edge[0] = 0;
        write_edge[1] = 0;
    end

    // the values a read loaded at this edge is compared with
    always @(posedge hclk) begin
        core_at_edge   <= core_word;
        expect_at_edge <= ctrl_expect;
    end

    // With nothing written since the fabric's reset no repeat is due, so
    // CTRL_PENDING must stay 0. With CTRL written, the first read that finds
    // the core available must show the repeat as pending.
    task check_status;
        input [6:0] status;
        begin
            if (unwritten && status[6]) begin
                miss(SPURIOUS);
                if (shown(SPURIOUS)) begin
                    $write("FAIL spurious: STATUS 0x%02h read at H%0d with nothing written since the fabric's reset, ",
                           status, h_number(hedge));
                    trial_name;
                    $display("");
                end
            end
            if (after_c2 && ready_read == 0 && !status[5]) begin
                ready_read = h_number(hedge);
                if (t_count > 0 && !status[6]) begin
                    miss(FIRST);
                    if (shown(FIRST)) begin
                        $write("FAIL first: STATUS 0x%02h read at H%0d, the first read with the core available, ",
                               status, h_number(hedge));
                        trial_name;
                        $display("");
                    end
                end
            end
            if (after_c2 && !status[5] && !status[6] && core_at_edge !== expect_at_edge) begin
                miss(PENDING);
                if (h_number(hedge) >= 0 && h_number(hedge) < 64) begin
                    pending_at[h_number(hedge)] = pending_at[h_number(hedge)] + 1;
                end
                if (shown(PENDING)) begin
                    $write("FAIL pending: STATUS 0x%02h read at H%0d with the core copy at 0x%h and CTRL at 0x%h, ",
                           status, h_number(hedge), core_at_edge, expect_at_edge);
                    trial_name;
                    $display("");
                end
            end
        end
    endtask

    always @(posedge hclk) begin
        #1;
        if (bus_auto) begin
            if (landed) begin
                ctrl_expect = landed_value;
                landed = 1'b0;
            end

            // the address phase driven before this edge was taken if hready was 1
            sampled_write = addr_valid && ready_before && addr_write;
            if (addr_valid && ready_before) begin
                data_valid = 1'b1;
                data_write = addr_write;
                data_value = addr_value;
                addr_valid = 1'b0;
                if (data_write) begin
                    hwdata = {28'd0, data_value};
                end
            end

            // the data phase ends at the next edge when hreadyout is 1
            if (data_valid && hresp) begin
                check(1'b0, "no ERROR to CTRL or STATUS");
                data_valid = 1'b0;
            end else if (data_valid && hreadyout) begin
                if (data_write) begin
                    landed       = 1'b1;
                    landed_value = data_value & ctrl_mask;
                end else begin
                    check_status(hrdata[6:0]);
                end
                data_valid = 1'b0;
            end

            if (sampled_write) begin
                unwritten = 1'b0;
            end

            // next address phase, held while the slave waits
            if (hreadyout) begin
                slot = -1;
                if (write_edge[0] == hedge + 2) begin
                    slot = 0;
                end else if (write_edge[1] == hedge + 2) begin
                    slot = 1;
                end
                if (slot >= 0) begin
                    addr_valid = 1'b1;
                    addr_write = 1'b1;
                    addr_value = write_value[slot];
                    written_set[write_value[slot] & ctrl_mask] = 1'b1;
                end else if (polling && !(sampled_write && (write_edge[0] == hedge + 3 || write_edge[1] == hedge + 3))) begin
                    addr_valid = 1'b1;
                    addr_write = 1'b0;
                end else begin
                    addr_valid = 1'b0;
                end
                hsel   = addr_valid;
                htrans = addr_valid ? 2'b10 : 2'b00;
                hwrite = addr_write;
                haddr  = addr_write ? A_CTRL : A_STATUS;
                hsize  = 3'd2;
            end else begin
                check(write_edge[0] != hedge + 2 && write_edge[1] != hedge + 2, "scheduled write at its edge");
            end
            ready_before = hreadyout;
        end
    end

    // ------------------------------------------------------------------
    // Reads after a reset of the fabric alone
    // ------------------------------------------------------------------
    // STATUS is read at every edge from E1 to E_READS while the core runs.
    // Nothing has been written since hresetn fell, so CTRL_PENDING must read
    // 0 throughout, also where the fabric's flag of the core rises again.
    integer e_up_min = 1000;
    integer e_up_max = 0;
    integer e_reads  = 0;

    task fabric_reset_reads;
        integer number;
        integer up_at;
        begin
            up_at  = 0;
            hsel   = 1'b1;
            hwrite = 1'b0;
            haddr  = A_STATUS;
            htrans = 2'b10;
            hsize  = 3'd2;
            hresetn = 1'b1;
            for (number = 1; number <= E_READS; number = number + 1) begin
                next_hclk;
                e_reads = e_reads + 1;
                check(hreadyout === 1'b1 && hresp === 1'b0, "STATUS read after a fabric reset OKAY with no wait");
                if (number == 1) begin
                    check(hrdata === 32'h20, "STATUS reads 0x20 at E1");
                end
                if (hrdata[6] !== 1'b0) begin
                    miss(SPURIOUS);
                    if (shown(SPURIOUS)) begin
                        $write("FAIL spurious: STATUS 0x%02h read at E%0d after a fabric reset with nothing written, ",
                               hrdata[6:0], number);
                        trial_name;
                        $display("");
                    end
                end
                if (up_at == 0 && dut.core_up === 1'b1) begin
                    up_at = number + 1;
                end
            end
            hsel   = 1'b0;
            htrans = 2'b00;
            next_hclk;
            if (up_at > 0 && up_at < e_up_min) e_up_min = up_at;
            if (up_at > e_up_max) e_up_max = up_at;
            check(up_at > 0, "fabric sees the core up after a fabric reset");
        end
    endtask

    // ------------------------------------------------------------------
    // One trial
    // ------------------------------------------------------------------
    reg [3:0] value_held;
    reg [3:0] value_first;
    reg [3:0] value_second;
    integer   repeat_min [0:2];
    integer   repeat_max [0:2];
    integer   up_min = 1000;
    integer   up_max = 0;
    integer   ready_min = 1000;
    integer   ready_max = 0;
    integer   any_miss;

    task pick_values;
        input integer set;
        begin
            case (set)
                0: begin value_held = 4'hB; value_first = 4'h7; value_second = 4'h4; end
                1: begin value_held = 4'h5; value_first = 4'hA; value_second = 4'h3; end
                default: begin value_held = 4'h1; value_first = 4'hE; value_second = 4'h9; end
            endcase
        end
    endtask

    task run_trial;
        input integer count;
        input integer width;
        input integer first;
        input integer second;
        input integer phase_index;
        real    fall_time;
        real    release_time;
        real    c0_time;
        real    rise_time;
        real    stretch;
        integer number;
        integer i;
        begin
            trial    = trial + 1;
            t_count  = count;
            t_width  = width;
            t_first  = first;
            t_second = second;
            t_phase  = 0.125 + 0.25 * phase_index;
            pick_values(phase_index % 3);
            for (i = 0; i < CHECKS; i = i + 1) begin
                trial_miss[i] = 0;
            end

            // fabric reset, then the set-up transfers
            @(posedge hclk);
            #1;
            hresetn = 1'b0;
            kept_set = 16'd0;
            kept_set[core_word] = 1'b1;
            written_set = 16'h0080;
            ctrl_expect = 4'h7;
            repeat (5) next_hclk;
            fabric_reset_reads;
            wait_core_ready;
            for (i = 0; i < count; i = i + 1) begin
                write_reg(A_CTRL, {28'd0, (i == count - 1) ? value_held : ~value_held});
                wait_delivered;
            end
            if (count > 0) begin
                check(core_word === ctrl_expect, "core copy holds CTRL before the core reset");
            end
            check(dut.u_ctrl.req_q === count[0] && dut.u_ctrl.ack_q === count[0], "set-up transfer count");

            // C2 lies t_phase after an hclk edge H0, late enough for rst_n to fall 30 ns from now
            number = hedge + 2;
            while (hclk_edge_time(number) + t_phase - 2.0 * CLK_PERIOD + RECOVERY - width < $realtime + 30.0) begin
                number = number + 1;
            end
            h0_edge      = number;
            c2_time      = hclk_edge_time(number) + t_phase;
            c0_time      = c2_time - 2.0 * CLK_PERIOD;
            release_time = c0_time + RECOVERY;
            fall_time    = release_time - width;
            write_edge[0] = (first  > 0) ? h0_edge + first  : 0;
            write_edge[1] = (second > 0) ? h0_edge + second : 0;
            write_value[0] = value_first;
            write_value[1] = value_second;
            up_edge        = 0;
            send_edge      = 0;
            unwritten      = (count == 0);
            ready_read     = 0;

            // pipelined bus from here to the end of the trial
            bus_auto     = 1'b1;
            polling      = 1'b1;
            addr_valid   = 1'b0;
            data_valid   = 1'b0;
            ready_before = 1'b1;

            // core reset, with clk moved while the core is in reset
            #(fall_time - $realtime);
            rst_n = 1'b0;
            kept_set = 16'd0;
            rise_time = clk_rise + CLK_PERIOD;
            if (rise_time <= $realtime + 0.01) begin
                rise_time = rise_time + CLK_PERIOD;
            end
            stretch = c0_time - rise_time;
            stretch = stretch - CLK_PERIOD * $floor(stretch / CLK_PERIOD);
            clk_resume = rise_time + stretch;
            #(release_time - $realtime);
            rst_n = 1'b1;
            #(c2_time - $realtime - 0.5);
            check(core_rst_n === 1'b0, "core in reset until C2");
            #1;
            check(core_rst_n === 1'b1 && clk_rise > c2_time - 0.001 && clk_rise < c2_time + 0.001,
                  "core leaves reset at C2");
            after_c2 = 1'b1;

            // writes at their edges, then a settled core
            while (hedge < h0_edge + 50) begin
                next_hclk;
            end
            polling = 1'b0;
            repeat (3) next_hclk;
            bus_auto = 1'b0;
            hsel     = 1'b0;
            htrans   = 2'b00;
            if (landed) begin
                ctrl_expect = landed_value;
                landed = 1'b0;
            end
            read_reg(A_CTRL);
            check(last_rdata[3:0] === ctrl_expect, "CTRL reads the last written value");
            read_reg(A_STATUS);
            check(last_rdata[6:0] === 7'h00, "STATUS reads 0 at the end of a trial");
            if (core_word !== ctrl_expect) begin
                miss(SETTLED);
                if (shown(SETTLED)) begin
                    $write("FAIL settled: core copy 0x%h with CTRL at 0x%h, ", core_word, ctrl_expect);
                    trial_name;
                    $display("");
                end
            end
            after_c2  = 1'b0;
            unwritten = 1'b0;
            if (ready_read > 0 && ready_read < ready_min) ready_min = ready_read;
            if (ready_read > ready_max) ready_max = ready_read;

            if (first == 0 && count > 0 && send_edge > 0) begin
                if (h_number(send_edge) < repeat_min[count]) repeat_min[count] = h_number(send_edge);
                if (h_number(send_edge) > repeat_max[count]) repeat_max[count] = h_number(send_edge);
            end
            if (h_number(up_edge) < up_min) up_min = h_number(up_edge);
            if (h_number(up_edge) > up_max) up_max = h_number(up_edge);
            any_miss = 0;
            for (i = 0; i < CHECKS; i = i + 1) begin
                if (trial_miss[i] > 0) begin
                    failed_trials[i] = failed_trials[i] + 1;
                    any_miss = 1;
                end
            end
            if (!any_miss) begin
                clean = clean + 1;
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Sweep
    // ------------------------------------------------------------------
    integer widths [0:WIDTHS-1];
    integer first_at [0:SCHEDULES-1];
    integer second_at [0:SCHEDULES-1];
    integer ctrl_bits;
    integer count;
    integer width_index;
    integer schedule;
    integer phase_index;
    integer start;
    integer gap;

    initial begin
        widths[0] = 80;
        widths[1] = 120;
        widths[2] = 400;

        // no write, one write at H1 to H10, two writes one to three edges apart
        first_at[0]  = 0;
        second_at[0] = 0;
        for (schedule = 1; schedule <= 10; schedule = schedule + 1) begin
            first_at[schedule]  = schedule;
            second_at[schedule] = 0;
        end
        schedule = 11;
        for (start = 1; start <= 8; start = start + 1) begin
            for (gap = 1; gap <= 3; gap = gap + 1) begin
                first_at[schedule]  = start;
                second_at[schedule] = start + gap;
                schedule = schedule + 1;
            end
        end
        for (count = 0; count < 3; count = count + 1) begin
            repeat_min[count] = 1000;
            repeat_max[count] = 0;
        end

        if (!$value$plusargs("ctrl_bits=%d", ctrl_bits)) begin
            ctrl_bits = 3;
        end

        // both resets, then the width of CTRL from a write of 0xF
        #100;
        @(posedge hclk);
        #1;
        hresetn = 1'b1;
        #(2.0 * CLK_PERIOD);
        @(posedge clk);
        #1;
        rst_n = 1'b1;
        wait_core_ready;
        write_reg(A_CTRL, 32'hF);
        read_reg(A_CTRL);
        ctrl_mask = last_rdata[3:0];
        check(ctrl_mask == (4'hF >> (4 - ctrl_bits)), "CTRL width of the revision");
        written_set[ctrl_mask] = 1'b1;
        wait_delivered;
        $display("info CTRL holds %0d bits", ctrl_bits);

        for (count = 0; count < 3; count = count + 1) begin
            for (width_index = 0; width_index < WIDTHS; width_index = width_index + 1) begin
                for (schedule = 0; schedule < SCHEDULES; schedule = schedule + 1) begin
                    for (phase_index = 0; phase_index < PHASES; phase_index = phase_index + 1) begin
                        run_trial(count, widths[width_index], first_at[schedule], second_at[schedule], phase_index);
                    end
                end
                $display("info transfers %0d, rst_n low %0d ns: %0d trials done, %0d misses so far",
                         count, widths[width_index], trial, failed);
            end
        end

        $display("info first address phase with the core available: H%0d to H%0d", up_min, up_max);
        $display("info first STATUS read with CORE_RESET 0: H%0d to H%0d", ready_min, ready_max);
        $display("info first address phase seeing the core up after a fabric reset: E%0d to E%0d (%0d reads)",
                 e_up_min, e_up_max, e_reads);
        for (count = 1; count < 3; count = count + 1) begin
            if (repeat_max[count] > 0) begin
                $display("info repeat sent after %0d transfers: H%0d to H%0d", count, repeat_min[count], repeat_max[count]);
            end else begin
                $display("info repeat sent after %0d transfers: never", count);
            end
        end
        $display("info misses by check (misses, trials):");
        $display("info   core copy never written           %6d %6d", misses[LEGAL], failed_trials[LEGAL]);
        $display("info   settled copy differs from CTRL    %6d %6d", misses[SETTLED], failed_trials[SETTLED]);
        $display("info   CTRL_PENDING 0 while they differ  %6d %6d", misses[PENDING], failed_trials[PENDING]);
        $display("info   held word moves at a take edge    %6d %6d", misses[HELD], failed_trials[HELD]);
        $display("info   CTRL_PENDING 1 with nothing written %4d %6d", misses[SPURIOUS], failed_trials[SPURIOUS]);
        $display("info   first available read not pending  %6d %6d", misses[FIRST], failed_trials[FIRST]);
        $display("info   bench                             %6d %6d", misses[BENCH], failed_trials[BENCH]);
        for (edge_index = 0; edge_index < 64; edge_index = edge_index + 1) begin
            if (pending_at[edge_index] > 0) begin
                $display("info CTRL_PENDING misses in reads at H%0d: %0d", edge_index, pending_at[edge_index]);
            end
        end
        $display("%0d trials, %0d passed, %0d failed, %0d misses", trial, clean, trial - clean, failed);
        if (failed == 0) begin
            $display("PASS ahb_ctrl_reset_tb");
        end else begin
            $display("FAIL ahb_ctrl_reset_tb");
        end
        $finish;
    end

    // watchdog, about twice the run
    initial begin
        #100_000_000;
        $display("FAIL bench: watchdog at trial %0d", trial);
        $finish;
    end

endmodule

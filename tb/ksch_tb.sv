// ============================================================================
// ksch_tb.sv : self-checking top-level testbench of ksch
// ============================================================================

`timescale 1ns/1ps

module ksch_tb;

    import ksch_model_pkg::*;
    import ksch_tb_pkg::*;

    // ------------------------------------------------------------------------
    // Pins
    // ------------------------------------------------------------------------

    logic         core_clk;
    logic         core_rst_n;
    logic         rx_clk0;
    logic         rx_clk1;
    logic         rx0_rst_n;
    logic         rx1_rst_n;
    logic         rx0_valid;
    logic         rx1_valid;
    logic [159:0] rx0_data;
    logic [159:0] rx1_data;
    logic         tx_clk0;
    logic         tx_clk1;
    logic         tx0_valid;
    logic         tx1_valid;
    logic [159:0] tx0_data;
    logic [159:0] tx1_data;
    logic         tx0_cmd_valid;
    logic [2:0]   tx0_cmd_op;
    logic [3:0]   tx0_cmd_cid;
    logic [2:0]   tx0_cmd_bg;
    logic [1:0]   tx0_cmd_ba;
    logic [17:0]  tx0_cmd_row;
    logic [6:0]   tx0_cmd_col;
    logic         cfg_req;
    logic         cfg_ack;
    logic         cfg_write;
    logic [7:0]   cfg_addr;
    logic [31:0]  cfg_wdata;
    logic [31:0]  cfg_rdata;
    logic         scan_en;
    logic [19:0]  scan_in;
    logic [19:0]  scan_out;

    logic         req_valid [PORTS];
    logic         req_ready [PORTS];
    logic         req_write [PORTS];
    logic [33:0]  req_addr [PORTS];
    logic [1:0]   req_class [PORTS];
    logic [7:0]   req_tag [PORTS];
    logic         wd_valid [PORTS];
    logic         wd_ready [PORTS];
    logic [159:0] wd_data [PORTS];
    logic         rsp_valid [PORTS];
    logic         rsp_ready [PORTS];
    logic         rsp_write [PORTS];
    logic         rsp_last [PORTS];
    logic [7:0]   rsp_tag [PORTS];
    logic [159:0] rsp_data [PORTS];

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    ksch dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .p0_req_valid (req_valid[0]),
        .p0_req_ready (req_ready[0]),
        .p0_req_write (req_write[0]),
        .p0_req_addr  (req_addr[0]),
        .p0_req_class (req_class[0]),
        .p0_req_tag   (req_tag[0]),
        .p0_wd_valid  (wd_valid[0]),
        .p0_wd_ready  (wd_ready[0]),
        .p0_wd_data   (wd_data[0]),
        .p0_rsp_valid (rsp_valid[0]),
        .p0_rsp_ready (rsp_ready[0]),
        .p0_rsp_write (rsp_write[0]),
        .p0_rsp_last  (rsp_last[0]),
        .p0_rsp_tag   (rsp_tag[0]),
        .p0_rsp_data  (rsp_data[0]),
        .p1_req_valid (req_valid[1]),
        .p1_req_ready (req_ready[1]),
        .p1_req_write (req_write[1]),
        .p1_req_addr  (req_addr[1]),
        .p1_req_class (req_class[1]),
        .p1_req_tag   (req_tag[1]),
        .p1_wd_valid  (wd_valid[1]),
        .p1_wd_ready  (wd_ready[1]),
        .p1_wd_data   (wd_data[1]),
        .p1_rsp_valid (rsp_valid[1]),
        .p1_rsp_ready (rsp_ready[1]),
        .p1_rsp_write (rsp_write[1]),
        .p1_rsp_last  (rsp_last[1]),
        .p1_rsp_tag   (rsp_tag[1]),
        .p1_rsp_data  (rsp_data[1]),
        .p2_req_valid (req_valid[2]),
        .p2_req_ready (req_ready[2]),
        .p2_req_write (req_write[2]),
        .p2_req_addr  (req_addr[2]),
        .p2_req_class (req_class[2]),
        .p2_req_tag   (req_tag[2]),
        .p2_wd_valid  (wd_valid[2]),
        .p2_wd_ready  (wd_ready[2]),
        .p2_wd_data   (wd_data[2]),
        .p2_rsp_valid (rsp_valid[2]),
        .p2_rsp_ready (rsp_ready[2]),
        .p2_rsp_write (rsp_write[2]),
        .p2_rsp_last  (rsp_last[2]),
        .p2_rsp_tag   (rsp_tag[2]),
        .p2_rsp_data  (rsp_data[2]),
        .p3_req_valid (req_valid[3]),
        .p3_req_ready (req_ready[3]),
        .p3_req_write (req_write[3]),
        .p3_req_addr  (req_addr[3]),
        .p3_req_class (req_class[3]),
        .p3_req_tag   (req_tag[3]),
        .p3_wd_valid  (wd_valid[3]),
        .p3_wd_ready  (wd_ready[3]),
        .p3_wd_data   (wd_data[3]),
        .p3_rsp_valid (rsp_valid[3]),
        .p3_rsp_ready (rsp_ready[3]),
        .p3_rsp_write (rsp_write[3]),
        .p3_rsp_last  (rsp_last[3]),
        .p3_rsp_tag   (rsp_tag[3]),
        .p3_rsp_data  (rsp_data[3]),
        .p4_req_valid (req_valid[4]),
        .p4_req_ready (req_ready[4]),
        .p4_req_write (req_write[4]),
        .p4_req_addr  (req_addr[4]),
        .p4_req_class (req_class[4]),
        .p4_req_tag   (req_tag[4]),
        .p4_wd_valid  (wd_valid[4]),
        .p4_wd_ready  (wd_ready[4]),
        .p4_wd_data   (wd_data[4]),
        .p4_rsp_valid (rsp_valid[4]),
        .p4_rsp_ready (rsp_ready[4]),
        .p4_rsp_write (rsp_write[4]),
        .p4_rsp_last  (rsp_last[4]),
        .p4_rsp_tag   (rsp_tag[4]),
        .p4_rsp_data  (rsp_data[4]),
        .p5_req_valid (req_valid[5]),
        .p5_req_ready (req_ready[5]),
        .p5_req_write (req_write[5]),
        .p5_req_addr  (req_addr[5]),
        .p5_req_class (req_class[5]),
        .p5_req_tag   (req_tag[5]),
        .p5_wd_valid  (wd_valid[5]),
        .p5_wd_ready  (wd_ready[5]),
        .p5_wd_data   (wd_data[5]),
        .p5_rsp_valid (rsp_valid[5]),
        .p5_rsp_ready (rsp_ready[5]),
        .p5_rsp_write (rsp_write[5]),
        .p5_rsp_last  (rsp_last[5]),
        .p5_rsp_tag   (rsp_tag[5]),
        .p5_rsp_data  (rsp_data[5]),
        .rx_clk0       (rx_clk0),
        .rx0_rst_n     (rx0_rst_n),
        .rx0_valid     (rx0_valid),
        .rx0_data      (rx0_data),
        .rx_clk1       (rx_clk1),
        .rx1_rst_n     (rx1_rst_n),
        .rx1_valid     (rx1_valid),
        .rx1_data      (rx1_data),
        .tx_clk0       (tx_clk0),
        .tx0_valid     (tx0_valid),
        .tx0_data      (tx0_data),
        .tx0_cmd_valid (tx0_cmd_valid),
        .tx0_cmd_op    (tx0_cmd_op),
        .tx0_cmd_cid   (tx0_cmd_cid),
        .tx0_cmd_bg    (tx0_cmd_bg),
        .tx0_cmd_ba    (tx0_cmd_ba),
        .tx0_cmd_row   (tx0_cmd_row),
        .tx0_cmd_col   (tx0_cmd_col),
        .tx_clk1       (tx_clk1),
        .tx1_valid     (tx1_valid),
        .tx1_data      (tx1_data),
        .cfg_req       (cfg_req),
        .cfg_ack       (cfg_ack),
        .cfg_write     (cfg_write),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_rdata     (cfg_rdata),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // PHY, DRAM and clients
    // ------------------------------------------------------------------------

    ksch_tb_phy phy (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .tx_clk0       (tx_clk0),
        .tx0_valid     (tx0_valid),
        .tx0_data      (tx0_data),
        .tx0_cmd_valid (tx0_cmd_valid),
        .tx0_cmd_op    (tx0_cmd_op),
        .tx0_cmd_cid   (tx0_cmd_cid),
        .tx0_cmd_bg    (tx0_cmd_bg),
        .tx0_cmd_ba    (tx0_cmd_ba),
        .tx0_cmd_row   (tx0_cmd_row),
        .tx0_cmd_col   (tx0_cmd_col),
        .tx_clk1       (tx_clk1),
        .tx1_valid     (tx1_valid),
        .tx1_data      (tx1_data),
        .rx_clk0       (rx_clk0),
        .rx0_rst_n     (rx0_rst_n),
        .rx0_valid     (rx0_valid),
        .rx0_data      (rx0_data),
        .rx_clk1       (rx_clk1),
        .rx1_rst_n     (rx1_rst_n),
        .rx1_valid     (rx1_valid),
        .rx1_data      (rx1_data)
    );

    for (genvar port = 0; port < PORTS; port++) begin : client
        ksch_tb_port #(
            .PORT (port)
        ) driver (
            .core_clk  (core_clk),
            .req_valid (req_valid[port]),
            .req_ready (req_ready[port]),
            .req_write (req_write[port]),
            .req_addr  (req_addr[port]),
            .req_class (req_class[port]),
            .req_tag   (req_tag[port]),
            .wd_valid  (wd_valid[port]),
            .wd_ready  (wd_ready[port]),
            .wd_data   (wd_data[port]),
            .rsp_valid (rsp_valid[port]),
            .rsp_ready (rsp_ready[port]),
            .rsp_write (rsp_write[port]),
            .rsp_last  (rsp_last[port]),
            .rsp_tag   (rsp_tag[port]),
            .rsp_data  (rsp_data[port])
        );
    end

    // ------------------------------------------------------------------------
    // Core clock and cycle count
    // ------------------------------------------------------------------------

    real    period_ns;
    string  test_name;
    int     seed;
    longint cycle_limit;

    // The count moves before the edge, so every process at the edge sees the edge's number
    initial begin
        core_clk = 0;
        cycle    = 0;
        wait (configured);
        forever begin
            #((core_period_ps - core_period_ps / 2) / 1000.0);
            cycle    = cycle + 1;
            core_clk = 1;
            #((core_period_ps / 2) / 1000.0);
            core_clk = 0;
        end
    end

    // ------------------------------------------------------------------------
    // Checks in every cycle
    // ------------------------------------------------------------------------

    longint core_reset_cycle;
    bit     cfg_acked;

    initial begin
        core_reset_cycle = 0;
        cfg_acked        = 0;
    end

    always @(core_rst_n) begin
        core_reset_cycle = cycle;
    end

    always @(posedge core_clk) begin
        bit quiet;
        quiet = 1;
        if (!core_rst_n && cycle - core_reset_cycle >= CORE_RESET_EDGES + 1) begin
            for (int p = 0; p < PORTS; p++) begin
                if (req_ready[p] || wd_ready[p] || rsp_valid[p]) begin
                    quiet = 0;
                end
            end
            if (tx0_valid || tx1_valid || tx0_cmd_valid || cfg_ack) begin
                quiet = 0;
            end
            if (!quiet) begin
                fail("a ready or valid output, or cfg_ack, is high in core reset");
            end
        end
        if (!cfg_ack && cfg_rdata != 0 && pins_judged && cycle - core_reset_cycle > CORE_RESET_EDGES) begin
            fail("cfg_rdata not zero while cfg_ack is low");
        end
        if (pins_judged && scan_out != 0) begin
            fail("scan_out not low in functional mode");
        end
        if (core_rst_n && cycle - core_reset_cycle > RESET_GRACE) begin
            if (cfg_ack && !cfg_acked && !cfg_req) begin
                fail("cfg_ack rose with cfg_req low");
            end
            if (!cfg_ack && cfg_acked && cfg_req) begin
                fail("cfg_ack fell while cfg_req is high");
            end
        end
        cfg_acked = cfg_ack;
        if (cycle % 16 == 0) begin
            model.check_refresh_interval(fault == "refresh" ? 2 : 1);
        end
        if (cycle > cycle_limit) begin
            fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
            $finish;
        end
    end

    // Chip ID of every accepted request
    always @(posedge core_clk) begin
        logic [15:0] populated;
        populated = 16'(model.value(ADDR_CID_MASK));
        for (int p = 0; p < PORTS; p++) begin
            if (req_valid[p] && req_ready[p] && !populated[field_cid(req_addr[p])]) begin
                fail($sformatf("stimulus: port %0d request to chip ID %0d, outside CID_MASK 0x%04h", p,
                               field_cid(req_addr[p]), populated));
            end
        end
    end

    // ------------------------------------------------------------------------
    // Small helpers
    // ------------------------------------------------------------------------

    task automatic wait_cycles(int count);
        repeat (count) @(posedge core_clk);
    endtask

    // Line i of a row: consecutive lines rotate over bank groups, then banks, then columns
    function automatic logic [33:0] row_line(int cid, int row, int index);
        return make_address(cid, row, (index / 32) % 128, (index / 8) % 4, index % 8);
    endfunction

    function automatic int done_lines(int port);
        return int'(beats_taken[port]);
    endfunction

    // ------------------------------------------------------------------------
    // Register port, four-phase
    // ------------------------------------------------------------------------

    task automatic cfg_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] read_data,
                              output bit lost);
        longint start;
        lost      = 0;
        read_data = '0;
        @(negedge core_clk);
        cfg_write = write;
        cfg_addr  = address;
        cfg_wdata = data;
        #($urandom_range(0, 400) / 1000.0);
        cfg_req   = 1;
        start     = cycle;
        while (1) begin
            @(posedge core_clk);
            if (!core_rst_n) begin
                lost = 1;
                return;
            end
            if (cfg_ack) begin
                break;
            end
            if (cycle - start > 64) begin
                fail($sformatf("register port: no cfg_ack %0d cycles after cfg_req (address 0x%02h)", cycle - start,
                               address));
                cfg_req = 0;
                lost    = 1;
                return;
            end
        end
        read_data = cfg_rdata;
        if (write) begin
            model.register_written(address, data);
        end
        #($urandom_range(0, 400) / 1000.0);
        cfg_req = 0;
        start   = cycle;
        while (cfg_ack) begin
            @(posedge core_clk);
            if (cycle - start > 64) begin
                fail($sformatf("register port: cfg_ack still high %0d cycles after cfg_req fell", cycle - start));
                return;
            end
        end
        cfg_write = $urandom;
        cfg_addr  = $urandom;
        cfg_wdata = $urandom;
    endtask

    task automatic cfg_set(logic [7:0] address, logic [31:0] data);
        logic [31:0] unused;
        bit          lost;
        cfg_access(1, address, data, unused, lost);
    endtask

    task automatic cfg_get(logic [7:0] address, output logic [31:0] data);
        bit lost;
        cfg_access(0, address, 0, data, lost);
    endtask

    task automatic cfg_expect(logic [7:0] address, logic [31:0] expected, string what);
        logic [31:0] data;
        cfg_get(address, data);
        if (data !== expected) begin
            fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, data, expected));
        end
    endtask

    // STATUS[3] follows refresh, so checks of STATUS leave it out
    task automatic cfg_expect_masked(logic [7:0] address, logic [31:0] expected, logic [31:0] mask, string what);
        logic [31:0] data;
        cfg_get(address, data);
        if ((data & mask) !== expected) begin
            fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, data, expected));
        end
    endtask

    // DDR5-7200 settings used by most runs
    task automatic program_timing(int write_latency = 14);
        cfg_set(ADDR_T_FAW, 8);
        cfg_set(ADDR_T_CCD_L_WR, 9);
        cfg_set(ADDR_T_RFC, 266);
        cfg_set(ADDR_T_REFI, 3510);
        cfg_set(ADDR_WL, write_latency);
    endtask

    // Random legal settings
    task automatic program_random_timing();
        cfg_set(ADDR_T_RCD, $urandom_range(1, 20));
        cfg_set(ADDR_T_RP, $urandom_range(1, 20));
        cfg_set(ADDR_T_RAS, $urandom_range(1, 35));
        cfg_set(ADDR_T_RTP, $urandom_range(1, 10));
        cfg_set(ADDR_T_WR, $urandom_range(1, 30));
        cfg_set(ADDR_WL, $urandom_range(4, 20));
        cfg_set(ADDR_T_CCD_S, $urandom_range(2, 4));
        cfg_set(ADDR_T_CCD_L, $urandom_range(2, 8));
        cfg_set(ADDR_T_CCD_L_WR, $urandom_range(2, 20));
        cfg_set(ADDR_T_RRD_S, $urandom_range(1, 4));
        cfg_set(ADDR_T_RRD_L, $urandom_range(1, 8));
        cfg_set(ADDR_T_FAW, $urandom_range(1, 16));
        cfg_set(ADDR_T_WTR_S, $urandom_range(1, 6));
        cfg_set(ADDR_T_WTR_L, $urandom_range(1, 12));
        cfg_set(ADDR_T_RTW, $urandom_range(2, 8));
        cfg_set(ADDR_T_RFC, $urandom_range(60, 300));
        cfg_set(ADDR_T_REFI, $urandom_range(900, 2000));
    endtask

    task automatic enable();
        cfg_set(ADDR_CTRL, 1);
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // Core reset of a given length in core cycles, starting at a random point in the cycle
    task automatic core_reset(int length);
        #($urandom_range(0, core_period_ps - 1) / 1000.0);
        core_rst_n = 0;
        model.core_reset_assert();
        port_flush = 1;
        drop_stimulus();
        fork
            begin
                wait_cycles(CORE_RESET_EDGES + 1);
                model.core_reset_take();
                core_resets++;
            end
        join_none
        #((length * core_period_ps) / 1000.0);
        core_rst_n = 1;
        model.core_reset_release();
        port_flush = 0;
    endtask

    task automatic lane_reset(int lane, int length);
        if (lane == 0) begin
            rx0_rst_n = 0;
        end else begin
            rx1_rst_n = 0;
        end
        model.lane_reset(lane, 1);
        #((length * rx_period_ps[lane]) / 1000.0);
        if (lane == 0) begin
            rx0_rst_n = 1;
        end else begin
            rx1_rst_n = 1;
        end
        model.lane_reset(lane, 0);
    endtask

    task automatic wait_init();
        longint start;
        start = cycle;
        while (model.init_pending || model.core_in_reset) begin
            @(posedge core_clk);
            if (cycle - start > QUIET_CYCLES + 400) begin
                fail("no PREA to every chip ID after the core reset");
                return;
            end
        end
        start = cycle;
        while (1) begin
            logic [31:0] status;
            cfg_get(ADDR_STATUS, status);
            if ((status & 32'hFFFF_FFF7) == 32'h1) begin
                break;
            end
            if (cycle - start > 200) begin
                fail($sformatf("STATUS reads 0x%08h 200 cycles after the PREA to every chip ID", status));
                break;
            end
        end
    endtask

    // Waits until every request has its response
    task automatic wait_idle(int limit, string what);
        longint start;
        start = cycle;
        while (queued_all() > 0 || model.outstanding_all() > 0) begin
            @(posedge core_clk);
            if (cycle - start > limit) begin
                fail($sformatf("%s: %0d requests still outstanding and %0d queued after %0d cycles", what,
                               model.outstanding_all(), queued_all(), limit));
                for (int p = 0; p < PORTS; p++) begin
                    if (model.head(p) != null) begin
                        note($sformatf("port %0d waits for %s", p, model.head(p).describe()));
                    end
                end
                return;
            end
        end
    endtask

    task automatic wait_command(int op, longint limit, string what);
        longint start;
        longint count;
        start = cycle;
        count = model.command_count[op];
        while (model.command_count[op] == count) begin
            @(posedge core_clk);
            if (cycle - start > limit) begin
                fail($sformatf("%s: no command %0d within %0d cycles", what, op, limit));
                return;
            end
        end
    endtask

    task automatic wait_rd(logic [33:0] address, int limit, string what);
        longint start;
        start = cycle;
        while (landed_count(address) == 0) begin
            @(posedge core_clk);
            if (cycle - start > limit) begin
                fail($sformatf("%s: no RD to line 0x%09h within %0d cycles", what, address, limit));
                return;
            end
        end
    endtask

    // Boot: every reset low at its minimum length, clocks configured, initialization awaited
    task automatic boot();
        core_rst_n = 0;
        rx0_rst_n  = 0;
        rx1_rst_n  = 0;
        model.lane_reset(0, 1);
        model.lane_reset(1, 1);
        model.core_reset_assert();
        port_flush = 1;
        configured = 1;
        fork
            begin
                wait_cycles(CORE_RESET_EDGES + 1);
                pins_judged = 1;
            end
            begin
                #((64 * rx_period_ps[0] + rx_phase_ps[0] + $urandom_range(0, 5000)) / 1000.0);
                rx0_rst_n = 1;
                model.lane_reset(0, 0);
            end
            begin
                #((64 * rx_period_ps[1] + rx_phase_ps[1] + $urandom_range(0, 5000)) / 1000.0);
                rx1_rst_n = 1;
                model.lane_reset(1, 0);
            end
            begin
                wait_cycles(64 + $urandom_range(0, 8));
                #($urandom_range(0, core_period_ps - 1) / 1000.0);
                core_rst_n = 1;
                model.core_reset_release();
                port_flush = 0;
            end
        join
        wait_init();
    endtask

    // ------------------------------------------------------------------------
    // Traffic
    // ------------------------------------------------------------------------

    // Random mix on a set of lines, with random gaps and data timing
    task automatic random_traffic(int ports, int count, logic [33:0] lines[$], int write_percent, int gap = 3);
        for (int i = 0; i < count; i++) begin
            for (int p = 0; p < ports; p++) begin
                bit          write;
                logic [33:0] address;
                int          mode;
                write   = $urandom_range(1, 100) <= write_percent;
                address = lines[$urandom_range(0, lines.size() - 1)];
                mode    = $urandom_range(0, 2);
                void'(send(p, write, address, $urandom_range(0, 3), $urandom_range(0, gap), mode,
                           $urandom_range(0, 12)));
            end
        end
    endtask

    // Row-hit stream: port p of n takes lines p, p + n, p + 2n of a row
    task automatic row_stream(int first_port, int ports, int per_port, bit write, int cid, int row, int offset,
                              int class_id = 0);
        for (int i = 0; i < per_port; i++) begin
            for (int p = 0; p < ports; p++) begin
                void'(send(first_port + p, write, row_line(cid, row, offset + i * ports + p), class_id));
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Figures
    // ------------------------------------------------------------------------

    longint read_log [$];
    longint write_log [$];
    longint request_log [$];

    always @(posedge core_clk) begin
        for (int p = 0; p < PORTS; p++) begin
            if (req_valid[p] && req_ready[p]) begin
                request_log.push_back(cycle);
            end
        end
    end

    longint command_log [$];
    int     command_op [$];
    int     command_bank [$];
    int     command_row [$];
    int     command_rcd [$];

    always @(posedge tx_clk0) begin
        #(core_period_ps / 4000.0);
        if (tx0_cmd_valid && tx0_cmd_op == OP_RD) begin
            read_log.push_back(cycle);
        end
        if (tx0_cmd_valid && tx0_cmd_op == OP_WR) begin
            write_log.push_back(cycle);
        end
        if (tx0_cmd_valid) begin
            command_log.push_back(cycle);
            command_op.push_back(int'(tx0_cmd_op));
            command_bank.push_back(int'({tx0_cmd_cid, tx0_cmd_bg, tx0_cmd_ba}));
            command_row.push_back(int'(tx0_cmd_row));
            command_rcd.push_back(model.value(ADDR_T_RCD));
        end
    end

    // Cycles per column command over the spans between refresh windows, counted from the first command to
    // the last. A window runs from the last column command before a round's first PREA to the first column
    // command T_RCD or more cycles after the last ACT that reopens a bank the round closed, taking the T_RCD
    // in force as that ACT left. Bank state is replayed from the start, and the PREAs that end the quiet
    // period after reset open no window.
    function automatic real span_rate(longint first, longint last, output real whole, output real overhead,
                                      output int row_commands);
        bit     open [CHIP_IDS * 32];
        bit     closed [CHIP_IDS * 32];
        int     reopen;
        longint reopen_end;
        bit     in_window;
        bit     refreshed;
        longint previous;
        longint spanned;
        longint lines;
        longint columns;
        foreach (open[i]) begin
            open[i]   = 0;
            closed[i] = 0;
        end
        reopen       = 0;
        reopen_end   = 0;
        in_window    = 0;
        refreshed    = 0;
        previous     = -1;
        spanned      = 0;
        lines        = 0;
        columns      = 0;
        row_commands = 0;
        foreach (command_log[i]) begin
            longint at;
            int     bank;
            int     cid;
            at   = command_log[i];
            bank = command_bank[i];
            cid  = bank / 32;
            if (at > last) begin
                break;
            end
            case (command_op[i])
                OP_RD, OP_WR: begin
                    if (at >= first) begin
                        columns++;
                    end
                    if (in_window && refreshed && reopen == 0 && at >= reopen_end) begin
                        in_window = 0;
                        previous  = -1;
                    end
                    if (!in_window) begin
                        if (previous >= 0 && at > first) begin
                            spanned += at - previous;
                            lines++;
                        end
                        previous = (at >= first) ? at : -1;
                    end
                end
                OP_ACT: begin
                    open[bank] = 1;
                    if (closed[bank]) begin
                        closed[bank] = 0;
                        reopen--;
                        reopen_end   = at + command_rcd[i];
                    end else if (!in_window && at > first) begin
                        row_commands++;
                        previous = -1;
                    end
                end
                OP_PRE: begin
                    open[bank] = 0;
                    if (!in_window && at > first) begin
                        row_commands++;
                        previous = -1;
                    end
                end
                OP_PREA: begin
                    if (!in_window && at > model.init_done_cycle) begin
                        in_window = 1;
                        refreshed = 0;
                        previous  = -1;
                    end
                    for (int b = cid * 32; b < cid * 32 + 32; b++) begin
                        if (open[b] && !closed[b]) begin
                            closed[b] = 1;
                            reopen++;
                        end
                        open[b] = 0;
                    end
                end
                OP_REF: begin
                    refreshed = 1;
                end
                default: begin
                end
            endcase
        end
        whole    = real'(last - first) / (columns > 1 ? columns - 1 : 1);
        overhead = 100.0 * (1.0 - real'(spanned) / (last - first));
        return real'(spanned) / (lines > 0 ? lines : 1);
    endfunction

    // ------------------------------------------------------------------------
    // Test: sustained workload
    // ------------------------------------------------------------------------

    task automatic test_workload();
        int  read_first;
        int  read_last;
        int  write_first;
        int  write_last;
        int  request_first;
        int  burst;
        real read_rate;
        real write_rate;
        real request_rate;
        real read_whole;
        real write_whole;
        real read_overhead;
        real write_overhead;
        int  read_rows;
        int  write_rows;
        int  pair_rows;
        real pair_worst;
        real unused_whole;
        real unused_overhead;
        real rate_bound;

        rate_bound = (fault == "rate_bound") ? 1.99 : 2.0;
        program_timing();
        enable();
        wait_cycles(20);

        // Back-to-back requests into an empty buffer
        burst         = model.entries - 2;
        request_first = request_log.size();
        for (int i = 0; i < burst; i++) begin
            void'(send(i % 4, 0, row_line(0, 4, i)));
        end
        wait_idle(2000, "request burst");

        // Read-only row hits over every bank group, six ports, long enough to hold a refresh window
        read_first = read_log.size();
        row_stream(0, 6, 340, 0, 0, 5, 0);
        wait_idle(12000, "read stream");
        read_last = read_log.size() - 1;

        // Read-only row hits on two ports, each pair in turn, so every port streams at one beat a cycle
        pair_worst = 0.0;
        for (int pair = 0; pair < 3; pair++) begin
            int  pair_first;
            real pair_rate;
            pair_first = read_log.size();
            row_stream(2 * pair, 2, 60, 0, 0, 5, 2100 + 120 * pair);
            wait_idle(4000, "two-port read stream");
            pair_rate = span_rate(read_log[pair_first + 16], read_log[read_log.size() - 1], unused_whole,
                                  unused_overhead, pair_rows);
            if (pair_rate > pair_worst) begin
                pair_worst = pair_rate;
            end
            if (pair_rate > rate_bound) begin
                fail($sformatf("ports %0d and %0d read at %0.3f cycles per line, bound %0.2f", 2 * pair,
                               2 * pair + 1, pair_rate, rate_bound));
            end
        end

        // Write-only row hits over every bank group, four ports
        write_first = write_log.size();
        row_stream(0, 4, 500, 1, 0, 6, 0);
        wait_idle(12000, "write stream");
        write_last = write_log.size() - 1;

        // Reads back a sample of the written lines
        for (int i = 0; i < 64; i++) begin
            void'(send(i % 6, 0, row_line(0, 6, i * 31)));
        end
        wait_idle(2000, "read back");

        if (read_last - read_first < 200 || write_last - write_first < 200 ||
            request_log.size() < request_first + burst) begin
            fail($sformatf("too few commands to measure: %0d RD, %0d WR, %0d requests", read_last - read_first + 1,
                           write_last - write_first + 1, request_log.size() - request_first));
            return;
        end
        request_rate = real'(request_log[request_first + burst - 1] - request_log[request_first] + 1) / burst;
        read_rate    = span_rate(read_log[read_first + 64], read_log[read_last], read_whole, read_overhead,
                                 read_rows);
        write_rate   = span_rate(write_log[write_first + 64], write_log[write_last], write_whole, write_overhead,
                                 write_rows);
        note($sformatf("reads %0d, writes %0d, REF %0d", read_last - read_first + 1, write_last - write_first + 1,
                       model.command_count[OP_REF]));
        $display("FIGURE read_cycles_per_line %0.3f", read_rate);
        $display("FIGURE write_cycles_per_line %0.3f", write_rate);
        $display("FIGURE request_cycles_per_request %0.3f", request_rate);
        $display("FIGURE return_latency_cycles %0.2f", latency_worst);
        $display("FIGURE read_cycles_per_line_whole_run %0.3f", read_whole);
        $display("FIGURE write_cycles_per_line_whole_run %0.3f", write_whole);
        $display("FIGURE read_refresh_overhead_percent %0.2f", read_overhead);
        $display("FIGURE write_refresh_overhead_percent %0.2f", write_overhead);
        $display("FIGURE return_latency_lines %0d", latency_checked);
        $display("FIGURE refresh_rounds %0d", model.command_count[OP_REF]);
        $display("FIGURE read_cycles_per_line_two_ports %0.3f", pair_worst);
        if (read_rate > rate_bound) begin
            fail($sformatf("read rate %0.3f cycles per line, bound %0.2f", read_rate, rate_bound));
        end
        if (write_rate > rate_bound) begin
            fail($sformatf("write rate %0.3f cycles per line, bound %0.2f", write_rate, rate_bound));
        end
        if (request_rate > 1.0) begin
            fail($sformatf("request rate %0.3f cycles per request, bound 1.0", request_rate));
        end
        if (read_overhead == 0.0 || write_overhead == 0.0) begin
            fail("a rate was measured over a stretch without a refresh window");
        end

        // Row commands outside refresh windows would mean the streams were not row hits
        if (read_rows > 0 || write_rows > 0) begin
            fail($sformatf("%0d and %0d row commands outside refresh windows in the measured streams", read_rows,
                           write_rows));
        end
        if (latency_checked < 200) begin
            fail($sformatf("only %0d lines were next in their port's order for the return bound", latency_checked));
        end
    endtask

    // ------------------------------------------------------------------------
    // Test: hazards on one line
    // ------------------------------------------------------------------------

    task automatic test_hazards();
        logic [33:0] lines [$];
        logic [33:0] line_a;
        ksch_op      read_a;
        ksch_op      write_a;
        ksch_op      earlier;
        int          old_value;
        int          rd_count;

        // DR-7: a write arrives after the RD of an older read, and lane 0 drops that read's line
        program_timing();
        enable();
        read_latency   = 40;
        latency_jitter = 0;
        line_a         = row_line(0, 9, 3);
        earlier        = send(2, 1, line_a);
        wait_idle(500, "write before DR-7");
        old_value = earlier.number;
        read_a    = send(0, 0, line_a);
        wait_rd(line_a, 300, "DR-7 read");
        rd_count = landed_count(line_a);
        write_a  = send(1, 1, line_a);
        wait_cycles(3);
        lane_reset(0, 64);
        wait_idle(1000, "DR-7");
        if (read_a.observed != old_value) begin
            fail($sformatf("DR-7: port 0 read %0d instead of the older write %0d", read_a.observed, old_value));
        end
        if (landed_count(line_a) < rd_count + 1) begin
            fail("DR-7: the dropped read was not issued again");
        end

        // Random timing settings for the rest of the run, and chip IDs 0 to 2 for the mixes
        cfg_set(ADDR_CTRL, 0);
        wait_cycles(8);
        program_random_timing();
        cfg_set(ADDR_CID_MASK, 32'h0007);
        enable();
        read_latency   = $urandom_range(4, 40);
        latency_jitter = 2;
        lane_one_extra = $urandom_range(0, 3);
        note($sformatf("read latency %0d, lane 1 later by %0d", read_latency, lane_one_extra));

        // Same-line mixes over every port: four lines, two of them row conflicts in one bank
        lines.push_back(row_line(0, 20, 0));
        lines.push_back(row_line(0, 21, 0));
        lines.push_back(row_line(0, 20, 9));
        lines.push_back(row_line(1, 20, 2));
        for (int p = 0; p < PORTS; p++) begin
            set_ready(p, READY_RANDOM, 70);
            data_gap_percent[p]    = 20;
            request_gap_percent[p] = 10;
        end
        random_traffic(PORTS, 40, lines, 50);
        wait_idle(20000, "same-line mix");

        // One hot line from every port at once
        lines.delete();
        lines.push_back(row_line(2, 7, 5));
        random_traffic(PORTS, 12, lines, 40, 0);
        wait_idle(8000, "one hot line");

        // Wider mix with row misses, rows over their whole range
        for (int i = 0; i < 24; i++) begin
            int row;
            row = (i < 12) ? $urandom_range(0, 3) : $urandom_range(0, 262143);
            lines.push_back(make_address($urandom_range(0, 1), row, $urandom_range(0, 127), $urandom_range(0, 3),
                                         $urandom_range(0, 7)));
        end
        random_traffic(PORTS, 40, lines, 50);
        wait_idle(20000, "row-miss mix");

        row_protection();
    endtask

    // ------------------------------------------------------------------------
    // Rows of one bank against T_RAS below T_RCD
    // ------------------------------------------------------------------------

    // Requests of one port after those of the ports before it, each port starting once the last
    // request before it has been taken, so that request i of the list takes buffer entry i
    task automatic fill_entries(logic [33:0] addresses [$]);
        ksch_op last;
        for (int first = 0; first < addresses.size(); first += PORT_DEPTH) begin
            for (int i = first; i < first + PORT_DEPTH && i < addresses.size(); i++) begin
                last = send(first / PORT_DEPTH, 1, addresses[i]);
            end
            while (last.transfer_cycle == NEVER) begin
                @(posedge core_clk);
            end
            wait_cycles(6);
        end
    endtask

    // Every entry holds a write to one bank, each to another row, taken while ENABLE is low. A
    // younger row miss must not close the row of an older write that waits only for T_RCD
    // (specification 5.1), else with T_RAS below T_RCD the two take the bank from each other for
    // ever. The buffer is first filled with writes to other banks, so that no entry still holds
    // this bank from before.
    task automatic row_protection();
        logic [33:0] addresses [$];

        for (int p = 0; p < PORTS; p++) begin
            data_gap_percent[p]    = 0;
            request_gap_percent[p] = 0;
        end
        cfg_set(ADDR_CTRL, 0);
        wait_cycles(8);
        for (int i = 0; i < model.entries; i++) begin
            addresses.push_back(make_address(0, 310, i, 1, 1 + i % 4));
        end
        fill_entries(addresses);
        enable();
        wait_idle(4000, "buffer filled with other banks");

        cfg_set(ADDR_CTRL, 0);
        wait_cycles(8);
        cfg_set(ADDR_T_RAS, 1);
        cfg_set(ADDR_T_RCD, 12);
        cfg_set(ADDR_T_WR, 1);
        addresses.delete();
        for (int i = 0; i < model.entries; i++) begin
            addresses.push_back(make_address(0, 400 + i, i, 2, 5));
        end
        fill_entries(addresses);
        enable();
        wait_idle(8000, "one bank, a row per entry, T_RAS below T_RCD");
    endtask

    // ------------------------------------------------------------------------
    // Test: back-pressure, leading and lagging write data
    // ------------------------------------------------------------------------

    task automatic test_backpressure();
        ksch_op      held_write;
        logic [33:0] line_x;
        logic [33:0] line_y;
        int          returned;
        int          streamed;
        int          drain_from;
        longint      drain_start;
        longint      drain_cycles;

        program_timing();
        enable();

        // DR-8: 32 writes wait for data while four other ports lead with data
        for (int p = 0; p < 2; p++) begin
            for (int i = 0; i < 16; i++) begin
                void'(send(p, 1, row_line(0, 30, p * 64 + i), 0, 0, DATA_AFTER, 300));
            end
        end
        wait_cycles(40);
        for (int p = 2; p < PORTS; p++) begin
            for (int i = 0; i < 10; i++) begin
                void'(send(p, 1, row_line(0, 31, p * 64 + i), 0, 8, DATA_BEFORE));
            end
        end
        wait_idle(3000, "DR-8 leading write data");

        // DR-1: a lagging write holds a same-line read of port 0, other ports stream past the slot wrap
        line_x     = row_line(0, 40, 1);
        line_y     = row_line(0, 40, 2);
        held_write = send(2, 1, line_x, 0, 0, DATA_AFTER, 300);
        wait_cycles(12);
        void'(send(0, 0, line_x));
        void'(send(0, 0, line_y));
        returned = done_lines(1) + done_lines(3) + done_lines(4) + done_lines(5);
        row_stream(1, 1, 40, 0, 0, 41, 0);
        row_stream(3, 3, 40, 0, 0, 41, 1000);
        wait_cycles(280);
        streamed = (done_lines(1) + done_lines(3) + done_lines(4) + done_lines(5) - returned) / 4;
        note($sformatf("DR-1: %0d lines of other ports returned while the write data was held", streamed));
        // Behind a landed line that cannot leave, the other ports would stop after 63 lines, once the 64
        // landing slots wrap. At one line every two cycles after the rows open, 280 cycles give about 72.
        if (!held_write.done && streamed < 64) begin
            fail($sformatf("DR-1: only %0d lines returned to other ports in 280 cycles behind a held write, %s",
                           streamed, "fewer than one wrap of the 64 landing slots"));
        end
        wait_idle(3000, "DR-1 lagging write data");

        // One port alone holds rsp_ready low while its 16 reads land, then drains. A port streams one
        // beat a cycle, the next read's beats asked for right behind the head's (specification 3.3),
        // so the 64 beats leave within 64 cycles plus the refill. The cycles are counted from the
        // first edge at which rsp_ready is high to the edge that takes the last beat, both included.
        set_ready(3, READY_LOW);
        row_stream(3, 1, 16, 0, 0, 44, 0);
        wait_cycles(400);
        drain_from = done_lines(3);
        set_ready(3, READY_ALWAYS);
        drain_start = cycle;
        while (done_lines(3) - drain_from < 64 && cycle - drain_start < 1000) begin
            @(posedge core_clk);
        end
        drain_cycles = (done_lines(3) - drain_from < 64) ? cycle - drain_start :
                       beat_cycle[3][(drain_from + 63) % 256] - ready_rise_cycle[3] + 1;
        note($sformatf("64 held read beats of port 3 left in %0d cycles", drain_cycles));
        if (drain_cycles > 64 + DRAIN_REFILL) begin
            fail($sformatf("64 held read beats of port 3 took %0d cycles, more than %0d: the port does not stream",
                           drain_cycles, 64 + DRAIN_REFILL));
        end
        wait_idle(2000, "one port draining alone");

        // Every port resumes after a hold at each beat of a line
        for (int p = 0; p < PORTS; p++) begin
            for (int taken = 1; taken <= 3; taken++) begin
                refill_after_hold(p, taken);
            end
        end

        // Every port resumes with beat 1 after lane 1 has landed the line late
        read_latency   = 20;
        latency_jitter = 0;
        lane_one_extra = 12;
        for (int p = 0; p < PORTS; p++) begin
            beat_one_after_hold(p);
        end
        lane_one_extra = 0;

        // Several ports hold rsp_ready low while their reads land, then drain at once
        drain_together(6, 10);
        drain_together(3, 16);

        // One port stops taking responses while others stream, then drains
        set_ready(3, READY_LOW);
        row_stream(3, 1, 16, 0, 0, 42, 0);
        row_stream(0, 3, 40, 0, 0, 42, 100);
        row_stream(4, 2, 40, 0, 0, 42, 600);
        wait_cycles(500);
        set_ready(3, READY_ALWAYS);
        wait_idle(4000, "one port holding rsp_ready low");

        // Random back-pressure everywhere with mixed traffic
        for (int p = 0; p < PORTS; p++) begin
            set_ready(p, READY_RANDOM, 40);
            data_gap_percent[p] = 30;
        end
        row_stream(0, 6, 30, 0, 0, 43, 0);
        row_stream(0, 6, 10, 1, 0, 43, 500);
        wait_idle(8000, "random back-pressure");
    endtask

    // Waits until every line has been captured on both lanes, and the core has seen the counts
    task automatic wait_landed(logic [33:0] addresses [$], int limit, string what);
        longint start;
        start = cycle;
        foreach (addresses[i]) begin
            while (last_landing(addresses[i]) == null || !last_landing(addresses[i]).captured[0] ||
                   !last_landing(addresses[i]).captured[1]) begin
                @(posedge core_clk);
                if (cycle - start > limit) begin
                    fail($sformatf("%s: line 0x%09h not landed within %0d cycles", what, addresses[i], limit));
                    return;
                end
            end
        end
        wait_cycles(12);
    endtask

    // The client of one port takes some beats of its landed lines and holds rsp_ready low. The pin and
    // skid registers keep the next two beats, and a third beat asked for on the guess that the client
    // goes on is dropped. Once the client takes beats again, the port asks in the cycle after the
    // first is taken and a granted beat reaches the response registers two cycles after its grant
    // (specification 3.3), so one cycle stays idle. The dropped beat clears the kept lane-1 number,
    // so when the next beat is odd its lane-0 fetch costs one more (specification 7.3).
    task automatic refill_after_hold(int port, int taken);
        logic [33:0] addresses [$];
        longint      first;
        int          remaining;
        int          bound;
        longint      span;
        take_beats(port, taken);
        for (int i = 0; i < 8; i++) begin
            addresses.push_back(row_line(0, 47, 8 * (4 * port + taken) + i));
            void'(send(port, 0, addresses[i]));
        end
        wait_landed(addresses, 2000, "refill after a hold");
        first = beats_taken[port];
        if (first != ready_limit[port]) begin
            fail($sformatf("port %0d: the client took %0d of %0d beats before the hold", port,
                           taken - (ready_limit[port] - first), taken));
        end
        set_ready(port, READY_ALWAYS);
        wait_idle(1000, "refill after a hold");
        remaining = 32 - taken;
        bound     = remaining - 1 + DRAIN_REFILL + taken % 2;
        span      = beat_cycle[port][(first + remaining - 1) % 256] - beat_cycle[port][first % 256];
        if (span > bound) begin
            fail($sformatf("port %0d: %0d beats after a hold at beat %0d took %0d cycles from the first, bound %0d",
                           port, remaining, taken, span, bound));
        end
    endtask

    // Lane 1 lands a line well after lane 0, while the client holds beat 0 in the pin register. No beat
    // is dropped, so the port keeps the lane-1 number from the lane-0 read of beat 0, and beat 1 is
    // granted as soon as the port asks for it after the client takes beat 0. It is taken three
    // cycles after beat 0 (specification 3.3 and 7.3).
    task automatic beat_one_after_hold(int port);
        logic [33:0] addresses [$];
        longint      first;
        longint      gap;
        set_ready(port, READY_LOW);
        addresses.push_back(row_line(0, 48, port));
        void'(send(port, 0, addresses[0]));
        wait_landed(addresses, 2000, "beat 1 after a hold");
        first = beats_taken[port];
        set_ready(port, READY_ALWAYS);
        wait_idle(1000, "beat 1 after a hold");
        gap = beat_cycle[port][(first + 1) % 256] - beat_cycle[port][first % 256];
        if (gap > 3) begin
            fail($sformatf("port %0d: beat 1, landed on lane 1 during the hold, taken %0d cycles after beat 0, bound 3",
                           port, gap));
        end
    endtask

    // Several ports hold rsp_ready low while their lines land, then take beats again in the same
    // cycle. Two ports stream at a time, one on each lane group (specification 7.2), so the lines
    // leave at one every two cycles after the refill, and the last port is done within that. The
    // cycles are counted as in the drain of one port.
    task automatic drain_together(int ports, int lines);
        logic [33:0] addresses [$];
        longint      start;
        longint      finish [PORTS];
        int          first [PORTS];
        int          rotation;
        int          bound;
        rotation = $urandom_range(0, PORTS - 1);
        for (int k = 0; k < ports; k++) begin
            int p;
            p = (rotation + k) % PORTS;
            set_ready(p, READY_LOW);
            for (int i = 0; i < lines; i++) begin
                addresses.push_back(row_line(0, 46, 16 * p + 100 * ports + i));
                void'(send(p, 0, addresses[addresses.size() - 1]));
            end
        end
        wait_landed(addresses, 3000, "ports draining together");
        for (int k = 0; k < ports; k++) begin
            int p;
            p         = (rotation + k) % PORTS;
            first[p]  = done_lines(p);
            finish[p] = 0;
            set_ready(p, READY_ALWAYS);
        end
        start = cycle;
        while (cycle - start < 2000) begin
            bit all;
            @(posedge core_clk);
            all = 1;
            for (int k = 0; k < ports; k++) begin
                int p;
                p = (rotation + k) % PORTS;
                if (finish[p] == 0 && done_lines(p) - first[p] >= 4 * lines) begin
                    finish[p] = beat_cycle[p][(first[p] + 4 * lines - 1) % 256] - ready_rise_cycle[p] + 1;
                end
                all = all && finish[p] != 0;
            end
            if (all) begin
                break;
            end
        end
        bound = 2 * ports * lines + DRAIN_REFILL;
        for (int k = 0; k < ports; k++) begin
            int p;
            p = (rotation + k) % PORTS;
            note($sformatf("%0d ports draining: port %0d took its %0d beats in %0d cycles", ports, p, 4 * lines,
                           finish[p]));
            if (finish[p] == 0 || finish[p] > bound) begin
                fail($sformatf("%0d ports draining %0d lines each: port %0d took %0d cycles, bound %0d", ports, lines,
                               p, finish[p], bound));
            end
        end
        wait_idle(2000, "ports draining together");
    endtask

    // ------------------------------------------------------------------------
    // Test: class weight masks
    // ------------------------------------------------------------------------

    task automatic test_classes();
        int  first [4];
        int  counted [4];
        int  total;

        program_timing();
        cfg_set(ADDR_CLASS_MASK + 0, 32'h5555);
        cfg_set(ADDR_CLASS_MASK + 4, 32'hAAAA);
        enable();

        // DR-4: row-hit reads of classes 0 and 1, both backlogged
        for (int c = 0; c < 4; c++) begin
            first[c] = model.reads_by_class[c];
        end
        for (int i = 0; i < 120; i++) begin
            void'(send(0, 0, row_line(0, 50, 4 * i + 0), 0));
            void'(send(1, 0, row_line(0, 50, 4 * i + 1), 0));
            void'(send(2, 0, row_line(0, 50, 4 * i + 2), 1));
            void'(send(3, 0, row_line(0, 50, 4 * i + 3), 1));
        end
        while (model.reads_by_class[0] - first[0] + model.reads_by_class[1] - first[1] < 300) begin
            @(posedge core_clk);
        end
        for (int c = 0; c < 2; c++) begin
            counted[c] = model.reads_by_class[c] - first[c];
        end
        total = counted[0] + counted[1];
        note($sformatf("DR-4: RDs per class %0d and %0d", counted[0], counted[1]));
        if (counted[0] * 100 < total * 40 || counted[1] * 100 < total * 40) begin
            fail($sformatf("DR-4: RDs per class %0d and %0d, expected close to 1:1", counted[0], counted[1]));
        end
        wait_idle(4000, "class weights");

        // No eligible class: the oldest ready command of any class issues
        cfg_set(ADDR_CLASS_MASK + 0, 32'h0000);
        cfg_set(ADDR_CLASS_MASK + 4, 32'h0000);
        cfg_set(ADDR_CLASS_MASK + 8, 32'h0001);
        row_stream(0, 4, 20, 0, 0, 51, 0, 0);
        row_stream(4, 2, 20, 1, 0, 51, 200, 1);
        wait_idle(4000, "masks with no eligible class");

        // Random masks under mixed traffic
        for (int c = 0; c < 4; c++) begin
            cfg_set(ADDR_CLASS_MASK + 4 * c, $urandom);
        end
        for (int i = 0; i < 30; i++) begin
            for (int p = 0; p < PORTS; p++) begin
                void'(send(p, $urandom_range(0, 1), row_line(0, 52, i * 6 + p), $urandom_range(0, 3)));
            end
        end
        wait_idle(6000, "random masks");
    endtask

    // ------------------------------------------------------------------------
    // Test: registers
    // ------------------------------------------------------------------------

    task automatic test_registers();
        logic [31:0] data;

        // Reset values
        for (int i = 0; i < REGISTERS; i++) begin
            if (REG_ADDRESS[i] == ADDR_STATUS) begin
                cfg_expect_masked(REG_ADDRESS[i], 32'h1, 32'hFFFF_FFF7, "STATUS after initialization");
            end else begin
                cfg_expect(REG_ADDRESS[i], REG_RESET[i], "reset value");
            end
        end
        cfg_get(ADDR_INFO, data);
        if (data != model.entries) begin
            fail($sformatf("INFO reads %0d, then %0d", model.entries, data));
        end

        // Every writable bit, then zeros, then a random legal value, without traffic
        for (int i = 0; i < REGISTERS; i++) begin
            if (REG_ADDRESS[i] == ADDR_STATUS || REG_ADDRESS[i] == ADDR_CTRL || REG_ADDRESS[i] == ADDR_CID_MASK ||
                REG_ADDRESS[i] == ADDR_T_RFC || REG_ADDRESS[i] == ADDR_T_RFC_DLR || REG_ADDRESS[i] == ADDR_T_REFI ||
                REG_ADDRESS[i] == ADDR_T_RP) begin
                continue;
            end
            cfg_set(REG_ADDRESS[i], 32'hFFFF_FFFF);
            cfg_expect(REG_ADDRESS[i], REG_MASK[i], "all ones written");
            cfg_set(REG_ADDRESS[i], REG_RESET[i] ^ 32'hFFFF_0000);
            cfg_expect(REG_ADDRESS[i], REG_RESET[i] & REG_MASK[i], "upper bits written");
        end
        cfg_set(ADDR_CTRL, 32'hFFFF_FFFE);
        cfg_expect(ADDR_CTRL, 0, "CTRL with ENABLE clear");
        cfg_set(ADDR_CTRL, 32'h1);
        cfg_expect(ADDR_CTRL, 1, "CTRL with ENABLE set");
        cfg_set(ADDR_CTRL, 32'h0);
        cfg_set(ADDR_CID_MASK, 32'hFFFF_0003);
        cfg_expect(ADDR_CID_MASK, 32'h0003, "CID_MASK");
        cfg_set(ADDR_T_RFC, 32'hFFFF_FC00 | 300);
        cfg_expect(ADDR_T_RFC, 300, "T_RFC");
        cfg_set(ADDR_T_RFC_DLR, 32'hFFFF_FF00 | 100);
        cfg_expect(ADDR_T_RFC_DLR, 100, "T_RFC_DLR");
        cfg_set(ADDR_T_REFI, 32'hFFFF_E000 | 3000);
        cfg_expect(ADDR_T_REFI, 3000, "T_REFI");
        cfg_set(ADDR_T_RP, 32'hFFFF_FFC0 | 20);
        cfg_expect(ADDR_T_RP, 20, "T_RP");

        // STATUS and INFO are read only
        cfg_set(ADDR_STATUS, 32'hFFFF_FFFF);
        cfg_expect_masked(ADDR_STATUS, 32'h1, 32'hFFFF_FFF7, "STATUS after a write");
        cfg_set(ADDR_INFO, 32'hFFFF_FFFF);
        cfg_expect(ADDR_INFO, model.entries, "INFO after a write");

        // Unmapped and unaligned addresses read zero and ignore writes
        for (int a = 0; a < 256; a++) begin
            if (model.register_index(8'(a)) >= 0 || a == ADDR_INFO) begin
                continue;
            end
            if (a % 4 == 0 || a < 8 || $urandom_range(0, 7) == 0) begin
                cfg_set(8'(a), 32'hFFFF_FFFF);
                cfg_expect(8'(a), 0, "unmapped address");
            end
        end
        for (int i = 0; i < REGISTERS; i++) begin
            if (REG_ADDRESS[i] != ADDR_STATUS) begin
                cfg_expect(REG_ADDRESS[i], model.registers[i], "after writes to unmapped addresses");
            end
        end

        // Traffic with the values written
        program_timing();
        enable();
        row_stream(0, 6, 10, 0, 0, 60, 0);
        row_stream(0, 6, 10, 1, 0, 60, 100);
        wait_idle(3000, "traffic after register writes");

        // An access cut by a core reset is lost, and a request held high when a reset ends is taken anew
        @(negedge core_clk);
        cfg_write = 1;
        cfg_addr  = ADDR_TURN_LIMIT;
        cfg_wdata = 77;
        cfg_req   = 1;
        wait_cycles($urandom_range(0, 6));
        fork
            core_reset(64);
            begin
                wait_cycles(20);
                cfg_req = 0;
                wait_cycles(10);
                cfg_addr  = ADDR_CID_MASK;
                cfg_wdata = 32'h0005;
                #0.3;
                cfg_req   = 1;
            end
        join
        while (!cfg_ack) begin
            @(posedge core_clk);
        end
        model.register_written(ADDR_CID_MASK, 32'h0005);
        cfg_req = 0;
        while (cfg_ack) begin
            @(posedge core_clk);
        end
        wait_init();
        cfg_expect(ADDR_CID_MASK, 32'h0005, "write held across the end of a core reset");
        cfg_expect(ADDR_TURN_LIMIT, 16, "TURN_LIMIT after an access cut by a core reset");
        for (int i = 0; i < REGISTERS; i++) begin
            if (REG_ADDRESS[i] != ADDR_STATUS && REG_ADDRESS[i] != ADDR_CID_MASK) begin
                cfg_expect(REG_ADDRESS[i], REG_RESET[i], "reset value after a core reset");
            end
        end

        // Lane reset flags in STATUS
        fork
            lane_reset(1, 200);
            begin
                wait_cycles(60);
                cfg_expect_masked(ADDR_STATUS, 32'h5, 32'hFFFF_FFF7, "STATUS with lane 1 in reset");
            end
        join
        wait_cycles(40);
        cfg_expect_masked(ADDR_STATUS, 32'h1, 32'hFFFF_FFF7, "STATUS after the lane reset");
    endtask

    // ------------------------------------------------------------------------
    // Test: refresh over several chip IDs
    // ------------------------------------------------------------------------

    task automatic test_refresh();
        logic [33:0] lines [$];
        longint      start;

        program_timing();
        cfg_set(ADDR_CID_MASK, 32'h0013);
        cfg_set(ADDR_T_REFI, 1100);
        cfg_set(ADDR_T_RFC_DLR, 40);
        cfg_set(ADDR_T_RFC, 200);
        enable();
        start = cycle;

        // Banks open on chip IDs 0 and 1 when a refresh falls due
        for (int round = 0; round < 6; round++) begin
            lines.delete();
            for (int i = 0; i < 16; i++) begin
                lines.push_back(make_address(0, round, i, 0, i % 8));
                lines.push_back(make_address(1, round + 100, i, 1, i % 8));
                lines.push_back(make_address(4, round + 200, i, 2, i % 8));
            end
            random_traffic(PORTS, 12, lines, 40, 20);
            wait_idle(6000, "traffic across refresh");
        end
        while (cycle - start < 5 * 1100) begin
            row_stream(0, 2, 10, 0, 1, 77, $urandom_range(0, 1000));
            wait_idle(2000, "traffic across refresh");
        end

        // Fewer chip IDs, then more, with the interval checked throughout
        cfg_set(ADDR_CID_MASK, 32'h8001);
        wait_cycles(2500);
        cfg_set(ADDR_CID_MASK, 32'h00FF);
        cfg_set(ADDR_T_REFI, 1400);
        wait_cycles(3200);
        // ENABLE low: refresh goes on, requests wait, and STATUS[3] follows the rounds
        cfg_set(ADDR_CTRL, 0);
        row_stream(0, 6, 2, 0, 0, 78, 0);
        begin
            longint refs;
            int     seen_set;
            int     seen_clear;
            refs       = model.command_count[OP_REF];
            seen_set   = 0;
            seen_clear = 0;
            while (model.command_count[OP_REF] < refs + 16) begin
                logic [31:0] status;
                cfg_get(ADDR_STATUS, status);
                if (status[3]) begin
                    seen_set++;
                end else begin
                    seen_clear++;
                end
                if (cycle > cycle_limit - 4000) begin
                    fail("fewer than two refresh rounds with ENABLE low");
                    break;
                end
            end
            if (model.outstanding_all() == 0) begin
                fail("requests completed with ENABLE low");
            end
            if (seen_set == 0 || seen_clear == 0) begin
                fail($sformatf("STATUS[3] read set %0d times and clear %0d times over two refresh rounds", seen_set,
                               seen_clear));
            end
        end
        enable();
        wait_idle(3000, "requests held by ENABLE");
        if (model.command_count[OP_REF] < 20) begin
            fail($sformatf("only %0d REF commands in the refresh run", model.command_count[OP_REF]));
        end
        note($sformatf("REF %0d, PREA %0d", model.command_count[OP_REF], model.command_count[OP_PREA]));
    endtask

    // ------------------------------------------------------------------------
    // Test: core reset
    // ------------------------------------------------------------------------

    task automatic restart(int write_latency = 14);
        wait_init();
        program_timing(write_latency);
        enable();
    endtask

    task automatic background_traffic(int rounds, int row);
        for (int i = 0; i < rounds; i++) begin
            for (int p = 0; p < PORTS; p++) begin
                void'(send(p, (i + p) % 3 == 0, row_line(0, row + (i % 2), i * 6 + p), 0, $urandom_range(0, 2)));
            end
        end
    endtask

    task automatic test_core_reset();
        ksch_op first_read;
        ksch_op first_write;

        program_timing();
        enable();

        // Alone, in mid-traffic, at its minimum length
        background_traffic(40, 70);
        wait_cycles(150);
        core_reset(64);
        restart();
        background_traffic(10, 72);
        wait_idle(3000, "traffic after a core reset");

        // One cycle after a REF
        cfg_set(ADDR_T_REFI, 1000);
        background_traffic(100, 74);
        wait_command(OP_REF, 5000, "REF before a core reset");
        wait_cycles(1);
        core_reset(64);
        restart();

        // One cycle after a WR
        background_traffic(30, 76);
        wait_command(OP_WR, 2000, "WR before a core reset");
        wait_cycles(1);
        core_reset(64);

        // A request at the pins in the first cycle after the reset ends, with WL restored by software first
        first_read  = send(0, 0, row_line(0, 78, 0));
        first_write = send(1, 1, row_line(0, 78, 1));
        wait_init();
        program_timing(20);
        enable();
        wait_idle(2000, "first requests after a core reset");
        if (first_read.transfer_cycle == NEVER || first_write.transfer_cycle == NEVER) begin
            fail("requests presented at the end of the core reset were not taken");
        end

        // WL 20 held in the registers, then a reset with ENABLE held back until software restores it
        background_traffic(20, 80);
        wait_cycles(100);
        core_reset(64);
        background_traffic(4, 82);
        wait_init();
        wait_cycles(300);
        cfg_set(ADDR_WL, 20);
        enable();
        wait_idle(3000, "traffic with WL restored");
    endtask

    // ------------------------------------------------------------------------
    // Test: lane resets
    // ------------------------------------------------------------------------

    task automatic wait_capture(int lane, logic [33:0] address, int limit);
        longint start;
        start = cycle;
        wait_rd(address, limit, "lane reset sweep");
        while (!last_landing(address).captured[lane]) begin
            @(posedge core_clk);
            if (cycle - start > limit) begin
                fail($sformatf("line 0x%09h never reached lane %0d", address, lane));
                return;
            end
        end
    endtask

    task automatic test_lane_reset();
        logic [33:0] address;

        program_timing();
        enable();
        lane_one_extra = 0;

        // Each lane alone in mid-traffic, minimum length
        for (int lane = 0; lane < 2; lane++) begin
            row_stream(0, 6, 30, 0, 0, 90 + lane, 0);
            wait_cycles(60 + $urandom_range(0, 20));
            fork
                lane_reset(lane, 64);
                begin
                    wait_cycles(30);
                    cfg_expect_masked(ADDR_STATUS, lane == 0 ? 32'h3 : 32'h5, 32'hFFFF_FFF7,
                                      "STATUS during a lane reset");
                end
            join
            wait_idle(4000, "traffic across a lane reset");
        end

        // Reset between the two words of a line, swept from before word 0 to after word 1
        read_latency = 20;
        for (int offset = -4; offset <= 3; offset++) begin
            int          lane;
            ksch_landing landing;
            realtime     target;
            lane    = (offset + 4) % 2;
            address = row_line(0, 95, 40 + offset);
            row_stream(0, 2, 6, 0, 0, 95, 100 + 20 * (offset + 4));
            void'(send(2, 0, address));
            wait_rd(address, 500, "lane reset sweep");
            landing = last_landing(address);
            target  = landing.ready[lane] + (offset + 0.5) * rx_period_ps[lane] / 1000.0;
            if (target > $realtime) begin
                #(target - $realtime);
            end
            lane_reset(lane, 64);
            wait_idle(3000, "lane reset between the words of a line");
        end

        // DR-6: lane 0 reset with two reads in flight and lane 1 running, then 70 reads past a slot wrap
        read_latency = 30;
        void'(send(0, 0, row_line(0, 97, 0)));
        void'(send(1, 0, row_line(0, 97, 1)));
        wait_rd(row_line(0, 97, 1), 300, "DR-6 reads");
        wait_cycles(2);
        lane_reset(0, 64);
        row_stream(0, 5, 14, 0, 0, 97, 8);
        wait_idle(4000, "DR-6");

        // Reads ready to issue the moment a lane comes out of reset
        read_latency = 2;
        fork
            lane_reset(1, 64);
            begin
                wait_cycles(10);
                row_stream(0, 6, 12, 0, 0, 98, 0);
            end
        join
        wait_idle(3000, "reads at the end of a lane reset");

        // RD resumes once the core sees a lane reset end, whatever point of the replay the end meets
        read_latency = 20;
        for (int lane = 0; lane < 2; lane++) begin
            for (int length = 64; length < 128; length += 4) begin
                resume_after_lane_reset(lane, length, 200 + 16 * lane + length / 4);
            end
        end
        note($sformatf("first RD after a lane reset at most %0d cycles after the pin, %0d resets measured", resume_worst,
                       resumes_measured));
        if (resumes_measured < 16) begin
            fail($sformatf("RD resumption measured after only %0d of 32 lane resets", resumes_measured));
        end
        read_latency = $urandom_range(8, 30);
    endtask

    // Reads taken early in a lane reset open their rows and wait for it to end. The core sees the
    // pin within three edges (ksch_sync), the next readiness is registered a cycle later and a
    // command reaches the pins three cycles after its grant (specification 2.1, 5.1 and 5.5), so
    // the first RD comes within RESET_GRACE cycles of the pin, unless a refresh round holds it.
    // The replay walk starts sixteen cycles after the core sees the reset and takes one cycle an
    // entry (specification 6.3), so only resets long enough for the walk to end are measured.
    int resumes_measured = 0;
    int resume_worst     = 0;

    task automatic resume_after_lane_reset(int lane, int length, int row);
        longint released;
        int     earlier;
        longint resumed;
        earlier = read_log.size();
        fork
            lane_reset(lane, length);
            begin
                wait_cycles(10);
                row_stream(0, 6, 2, 0, 0, row, 0);
            end
        join
        released = cycle;
        if (read_log.size() != earlier) begin
            fail($sformatf("RD during a reset of lane %0d", lane));
        end
        while (read_log.size() == earlier && cycle - released < 400) begin
            @(posedge core_clk);
        end
        if (read_log.size() == earlier) begin
            fail($sformatf("no RD within 400 cycles of the end of a %0d-cycle reset of lane %0d", length, lane));
        end else if (length >= RESET_GRACE + 16 + model.entries &&
                     !refresh_between(released - length - 20, read_log[earlier])) begin
            resumed = read_log[earlier] - released;
            resumes_measured++;
            if (resumed > resume_worst) begin
                resume_worst = resumed;
            end
            if (resumed > RESET_GRACE) begin
                fail($sformatf("first RD %0d cycles after the end of a %0d-cycle reset of lane %0d, bound %0d",
                               resumed, length, lane, RESET_GRACE));
            end
        end
        wait_idle(3000, "reads waiting for the end of a lane reset");
    endtask

    // ------------------------------------------------------------------------
    // Test: every reset together
    // ------------------------------------------------------------------------

    task automatic all_resets(int lane_start_offset);
        fork
            core_reset(64);
            begin
                #($urandom_range(0, lane_start_offset) / 1000.0);
                lane_reset(0, 64);
            end
            begin
                #($urandom_range(0, lane_start_offset) / 1000.0);
                lane_reset(1, 64);
            end
        join
    endtask

    task automatic test_all_resets();
        logic [33:0] address;
        int          delays [6] = '{0, 1, 2, 3, 5, 7};

        program_timing();
        enable();

        // From a random point in mixed traffic
        background_traffic(40, 100);
        wait_cycles($urandom_range(20, 200));
        all_resets(3000);
        restart();
        background_traffic(8, 102);
        wait_idle(3000, "traffic after all resets");

        // Swept over the crossing of a landed line into the core
        foreach (delays[step]) begin
            address = row_line(0, 104, step);
            row_stream(0, 3, 4, 0, 0, 104, 50 + step * 12);
            void'(send(5, 0, address));
            wait_capture(0, address, 500);
            #((delays[step] * core_period_ps + $urandom_range(0, core_period_ps - 1)) / 1000.0);
            all_resets(200);
            restart();
            void'(send(5, 0, address));
            wait_idle(2000, "read after all resets");
        end
    endtask

    // ------------------------------------------------------------------------
    // Test: read return bound
    // ------------------------------------------------------------------------

    task automatic pairs(int count, int row, int offset);
        for (int i = 0; i < count; i++) begin
            void'(send(0, 0, row_line(0, row, offset + 2 * i), 0, 10));
            void'(send(1, 0, row_line(0, row, offset + 2 * i + 1), 0, 10));
        end
    endtask

    task automatic test_latency();
        int offsets [6] = '{500, 750, 950, -500, -750, -950};

        program_timing();
        enable();
        read_latency   = $urandom_range(10, 40);
        latency_jitter = 0;
        lane_one_extra = 0;

        // Two ports, lines two cycles apart, lane phase swept against core_clk
        rx_period_ps[0] = core_period_ps - 1;
        rx_period_ps[1] = core_period_ps - 1;
        pairs(100, 110, 0);
        wait_idle(4000, "alternating pairs, phase swept");

        // Six ports rotating at full rate
        row_stream(0, 6, 30, 0, 0, 111, 0);
        wait_idle(3000, "six ports rotating");
        rx_period_ps[0] = core_period_ps;
        rx_period_ps[1] = core_period_ps;

        // Fixed offsets between the lanes, in both orders
        foreach (offsets[i]) begin
            longint start;
            fork
                lane_reset(0, 64);
                lane_reset(1, 64);
                begin
                    #((10 * core_period_ps) / 1000.0);
                    start            = longint'($realtime * 1000.0) + 4 * core_period_ps +
                                       $urandom_range(0, core_period_ps - 1);
                    rx_realign_ps[0] = start + (offsets[i] < 0 ? -offsets[i] : 0);
                    rx_realign_ps[1] = start + (offsets[i] > 0 ? offsets[i] : 0);
                end
            join
            wait_cycles(20);
            pairs(30, 112 + i, 0);
            row_stream(0, 6, 8, 0, 0, 112 + i, 200);
            wait_idle(3000, "fixed lane offset");

            // Each pair of neighboring ports streams row hits at the full rate with the lanes apart
            for (int pair = 0; pair < 3; pair++) begin
                int  pair_first;
                int  pair_rows;
                real pair_rate;
                real unused_whole;
                real unused_overhead;
                pair_first = read_log.size();
                row_stream(2 * pair, 2, 60, 0, 0, 112 + i, 1000 + 120 * pair);
                wait_idle(4000, "two-port read stream, lanes apart");
                pair_rate = span_rate(read_log[pair_first + 16], read_log[read_log.size() - 1], unused_whole,
                                      unused_overhead, pair_rows);
                note($sformatf("ports %0d and %0d: %0.3f cycles per line, lane 1 offset %0d ps from lane 0", 2 * pair,
                               2 * pair + 1, pair_rate, offsets[i]));
                if (pair_rate > 2.0) begin
                    fail($sformatf("ports %0d and %0d read at %0.3f cycles per line, lane 1 offset %0d ps, bound 2.0",
                                   2 * pair, 2 * pair + 1, pair_rate, offsets[i]));
                end
            end
        end

        // Uneven bursts over three ports
        for (int burst = 0; burst < 10; burst++) begin
            row_stream(0, 1, $urandom_range(2, 8), 0, 0, 120, burst * 64);
            row_stream(1, 1, $urandom_range(2, 8), 0, 0, 120, burst * 64 + 16);
            void'(send(2, 0, row_line(0, 120, burst * 64 + 40), 0, $urandom_range(0, 10)));
            void'(send(3, 0, row_line(0, 120, burst * 64 + 41), 0, $urandom_range(0, 10)));
            wait_cycles($urandom_range(5, 25));
        end
        wait_idle(4000, "uneven bursts");
        note($sformatf("return bound checked on %0d lines, worst %0.2f cycles, mean %0.2f, skipped %0d",
                       latency_checked, latency_worst, latency_sum / (latency_checked > 0 ? latency_checked : 1),
                       latency_skipped));
        if (latency_checked < 300) begin
            fail($sformatf("only %0d lines were next in their port's order for the return bound", latency_checked));
        end
    endtask

    // ------------------------------------------------------------------------
    // Test: bus turnaround limit
    // ------------------------------------------------------------------------

    // Column command cycle of a request, zero while none is known
    function automatic longint column_cycle(ksch_op op);
        ksch_landing landing;
        if (op.write) begin
            return op.issued ? op.issue_cycle : 0;
        end
        landing = last_landing(op.address);
        return (landing == null) ? 0 : landing.rd_cycle;
    endfunction

    function automatic bit refresh_between(longint from, longint to);
        foreach (command_log[i]) begin
            if (command_log[i] >= from && command_log[i] <= to &&
                (command_op[i] == OP_PREA || command_op[i] == OP_REF)) begin
                return 1;
            end
        end
        return 0;
    endfunction

    task automatic turnaround(bit lone_write, int limit, int round);
        ksch_op lone;
        longint waited;
        longint column;
        longint oldest;
        int     lower;
        ksch_op stream [$];
        int     bound;
        int     turn;
        for (int i = 0; i < 80; i++) begin
            for (int p = 0; p < 4; p++) begin
                stream.push_back(send(p, !lone_write, row_line(0, 130 + lone_write, 400 * round + 4 * i + p)));
            end
        end
        wait_cycles(120);
        lone = send(4, lone_write, row_line(0, 130 + lone_write, 400 * round + 390));
        while (!lone.issued && lone.transfer_cycle == NEVER) begin
            @(posedge core_clk);
        end
        while (!lone.issued && !lone.done) begin
            @(posedge core_clk);
            if (lone_write && lone.data_left) begin
                break;
            end
            if (!lone_write && landings.exists(lone.address)) begin
                break;
            end
            if (cycle - lone.transfer_cycle > 2000) begin
                break;
            end
        end
        // The rule's other side: against a continuous stream, the lone command waits on turnaround for
        // TURN_LIMIT cycles once it is the oldest, unless refresh broke the stream
        column = column_cycle(lone);
        oldest = 0;
        foreach (stream[i]) begin
            if (stream[i].transfer_cycle < lone.transfer_cycle && column_cycle(stream[i]) > oldest) begin
                oldest = column_cycle(stream[i]);
            end
        end
        lower = limit - 16 + ((fault == "turn_limit") ? 200 : 0);
        if (column > 0 && oldest > 0 && column - oldest < lower && !refresh_between(oldest, column)) begin
            fail($sformatf("lone %s issued %0d cycles after it became the oldest, before TURN_LIMIT %0d",
                           lone_write ? string'("write") : string'("read"), column - oldest, limit));
        end
        turn   = lone_write ? model.value(ADDR_T_RTW) : model.value(ADDR_WL) + 2 + model.value(ADDR_T_WTR_L);
        bound  = 2 * model.entries + limit + turn + 2 * PORTS + 16 + (lone_write ? model.value(ADDR_WL) + 1 : 0);
        waited = cycle - lone.transfer_cycle;
        note($sformatf("lone %s waited %0d cycles against the other direction (bound %0d)",
                       lone_write ? string'("write") : string'("read"), waited, bound));
        if (waited > bound) begin
            fail($sformatf("lone %s waited %0d cycles against a stream of the other direction, bound %0d",
                           lone_write ? string'("write") : string'("read"), waited, bound));
        end
        wait_idle(4000, "turnaround");
    endtask

    function automatic int reads_between(longint from, longint to);
        int count;
        count = 0;
        foreach (read_log[i]) begin
            if (read_log[i] > from && read_log[i] < to) begin
                count++;
            end
        end
        return count;
    endfunction

    // Ten writes of port 0 to bank group 0, apart by T_CCD_L_WR. The first one's data comes late, so
    // all ten are taken into the buffer before any of them issues.
    task automatic group_writes(int row, int first, output ksch_op writes [10]);
        for (int i = 0; i < 10; i++) begin
            writes[i] = send(0, 1, row_line(0, row, 8 * (first + i)), 0, 0, i == 0 ? DATA_AFTER : DATA_WITH, 30);
        end
        while (writes[9].transfer_cycle == NEVER) begin
            @(posedge core_clk);
        end
    endtask

    // A write held by T_CCD_L_WR is not held by turnaround, so it must neither stop the reads that are
    // ready meanwhile nor be stopped by reads that are not ready
    task automatic held_by_group_timing();
        ksch_op writes [10];
        ksch_op stream [45];
        ksch_op lone;
        longint older;
        int     spacing;
        int     reads;
        string  seen;

        cfg_set(ADDR_TURN_LIMIT, 4);
        cfg_set(ADDR_T_CCD_L_WR, 63);
        row_stream(0, 4, 8, 0, 0, 140, 0);
        wait_idle(2000, "rows opened for group timing");

        // Reads of other bank groups stream between the writes
        group_writes(140, 4, writes);
        for (int n = 0; n < 330; n++) begin
            void'(send(1 + n % 3, 0, row_line(0, 140, 8 * (n / 7) + 1 + n % 7)));
        end
        wait_idle(4000, "reads between writes held by T_CCD_L_WR");
        for (int i = 0; i < 9; i++) begin
            if (!refresh_between(writes[i].issue_cycle, writes[i + 1].issue_cycle)) begin
                reads = reads_between(writes[i].issue_cycle, writes[i + 1].issue_cycle);
                seen  = $sformatf("%s %0d", seen, reads);
                // About 20 RDs fit between the write-to-read turnaround and the next WR
                if (reads < 8) begin
                    fail($sformatf("only %0d RDs between WRs at cycles %0d and %0d, held by T_CCD_L_WR alone", reads,
                                   writes[i].issue_cycle, writes[i + 1].issue_cycle));
                end
            end
        end
        note($sformatf("RDs between writes held by T_CCD_L_WR:%s", seen));

        // A read behind older writes and ahead of younger ones, all taken while ENABLE is low, is held by
        // turnaround from the first WR on, so it waits for every older WR. The number of older writes is swept.
        cfg_set(ADDR_T_CCD_L_WR, 9);
        for (int round = 0; round < 4; round++) begin
            int base;
            int count;
            base  = 32 * (20 + 4 * round);
            count = 14 + round;
            cfg_set(ADDR_CTRL, 0);
            for (int i = 0; i < count; i++) begin
                stream[i] = send(i % 5, 1, row_line(0, 140, base + i));
            end
            while (stream[count - 1].transfer_cycle == NEVER) begin
                @(posedge core_clk);
            end
            lone = send(5, 0, row_line(0, 140, base + 32 * 3 + 3));
            while (lone.transfer_cycle == NEVER) begin
                @(posedge core_clk);
            end
            for (int i = count; i < 45; i++) begin
                stream[i] = send(i % 5, 1, row_line(0, 140, base + i));
            end
            wait_cycles(40);
            enable();
            wait_idle(4000, "read between older and younger writes");
            older = 0;
            for (int i = 0; i < count; i++) begin
                if (stream[i].issue_cycle > older) begin
                    older = stream[i].issue_cycle;
                end
            end
            if (column_cycle(lone) < older && !refresh_between(column_cycle(lone), older)) begin
                fail($sformatf("RD at cycle %0d passed an older ready WR at cycle %0d", column_cycle(lone), older));
            end
        end
        cfg_set(ADDR_T_CCD_L_WR, 63);

        // A read held by its own port's older write, whose data comes late. Started after a REF, so that
        // no refresh round falls into the writes.
        wait_command(OP_REF, 4000, "REF before writes beside a held read");
        wait_cycles(model.value(ADDR_T_RFC) + 20);
        void'(send(1, 1, row_line(0, 141, 8 * 40 + 1), 0, 0, DATA_AFTER, 400));
        group_writes(141, 16, writes);
        void'(send(1, 0, row_line(0, 141, 2)));
        wait_idle(4000, "writes beside a read held by port order");
        seen = "";
        for (int i = 0; i < 9; i++) begin
            spacing = int'(writes[i + 1].issue_cycle - writes[i].issue_cycle);
            seen    = $sformatf("%s %0d", seen, spacing);
            if (spacing > 63 + 8) begin
                fail($sformatf("WRs at cycles %0d and %0d are %0d cycles apart, T_CCD_L_WR is 63 and no read is ready",
                               writes[i].issue_cycle, writes[i + 1].issue_cycle, spacing));
            end
        end
        note($sformatf("WR spacing beside a read held by port order:%s", seen));
        cfg_set(ADDR_T_CCD_L_WR, 9);
    endtask

    task automatic test_turnaround();
        program_timing();
        enable();
        turnaround(1, 16, 0);
        turnaround(0, 16, 1);
        cfg_set(ADDR_TURN_LIMIT, 40);
        turnaround(1, 40, 2);
        turnaround(0, 40, 3);
        cfg_set(ADDR_TURN_LIMIT, 4);
        turnaround(1, 4, 4);
        turnaround(0, 4, 5);
        held_by_group_timing();
    endtask

    // ------------------------------------------------------------------------
    // Test: replays of the Murphi counterexamples
    // ------------------------------------------------------------------------

    // Lane 1 reset placed relative to the expected arrival of a line's word 0 on lane 1, in lane cycles
    task automatic lane_one_reset_near(logic [33:0] address, real offset);
        ksch_landing landing;
        realtime     target;
        wait_rd(address, 500, "lane 1 reset replay");
        landing = last_landing(address);
        target  = landing.ready[1] + offset * rx_period_ps[1] / 1000.0;
        if (target > $realtime) begin
            #(target - $realtime);
        end
        lane_reset(1, 64);
    endtask

    // Reads over five ports past a full wrap of the landing slots
    task automatic wrap_slots(int row);
        row_stream(0, 5, 14, 0, 0, row, 0);
        wait_idle(4000, "reads past a slot wrap");
    endtask

    task automatic test_murphi();
        logic [33:0] line_a;
        logic [33:0] line_b;
        ksch_op      old_write;
        ksch_op      read_r;
        ksch_op      lone;
        int          round;

        program_timing();
        enable();
        read_latency   = 20;
        latency_jitter = 0;
        lane_one_extra = 4;

        // Early release: port 1 reads B then writes B, and lane 1 drops the read's line after lane 0 took it
        line_b    = row_line(0, 140, 1);
        old_write = send(1, 1, line_b);
        wait_idle(500, "old value of B");
        read_r = send(1, 0, line_b);
        void'(send(1, 1, line_b));
        lane_one_reset_near(line_b, -1.0);
        wait_idle(2000, "early release");
        if (read_r.observed != old_write.number) begin
            fail($sformatf("early release: read of B returned %0d instead of the older write %0d", read_r.observed,
                           old_write.number));
        end
        wrap_slots(141);

        // Keep first copy and shared slots: a lone read dropped on lane 1 only, then a slot wrap
        void'(send(1, 0, row_line(0, 142, 3)));
        lane_one_reset_near(row_line(0, 142, 3), -1.0);
        wrap_slots(143);

        // Last beat and word phase: lane 1 reset around the words of a line, swept
        for (int step = 0; step < 4; step++) begin
            line_b = row_line(0, 144, 10 + step);
            void'(send(1, 0, line_b));
            lane_one_reset_near(line_b, 0.5 + step);
            wrap_slots(145 + step);
        end

        // Port order: port 1 reads B, B, A while both clients hold write data ahead of their requests
        line_a = row_line(0, 150, 0);
        line_b = row_line(0, 150, 1);
        void'(send(1, 0, line_b));
        void'(send(1, 0, line_b));
        void'(send(1, 0, line_a));
        void'(send(0, 1, row_line(0, 150, 8), 0, 40, DATA_BEFORE));
        void'(send(1, 1, row_line(0, 150, 9), 0, 40, DATA_BEFORE));
        void'(send(0, 0, line_a));
        void'(send(1, 0, line_a));
        row_stream(2, 4, 20, 0, 0, 151, 0);
        wait_idle(4000, "port order");

        // Write buffer at data: a write of port 1 waits for data behind two same-line reads, port 0 leads with data
        line_b = row_line(0, 152, 2);
        void'(send(1, 1, line_b, 0, 0, DATA_AFTER, 200));
        void'(send(1, 0, line_b));
        void'(send(1, 0, line_b));
        for (int i = 0; i < 4; i++) begin
            void'(send(0, 1, row_line(0, 152, 16 + i), 0, 30, DATA_BEFORE));
        end
        wait_idle(3000, "write buffer at data");

        // Stale readiness: two row misses on two bank groups, one cycle apart, with tRRD_S at its minimum
        cfg_set(ADDR_T_RRD_S, 1);
        cfg_set(ADDR_T_RRD_L, 2);
        cfg_set(ADDR_T_CCD_S, 2);
        for (round = 0; round < 8; round++) begin
            void'(send(2, 0, row_line(0, 160 + round, 0), 1));
            void'(send(3, 0, row_line(0, 160 + round, 1), 0, 1));
            void'(send(4, 0, row_line(0, 160 + round, 2), 0, 2));
            wait_idle(500, "stale readiness");
        end
        program_timing();

        // Weight slots: the oldest read of class 0 against a stream of class 1 reads to its bank
        cfg_set(ADDR_CLASS_MASK + 0, 32'h5555);
        cfg_set(ADDR_CLASS_MASK + 4, 32'hAAAA);
        for (round = 0; round < 4; round++) begin
            int ahead;
            lone = send(0, 0, make_address(0, 170 + round, 0, 0, 0), 0);
            for (int i = 1; i < 40; i++) begin
                void'(send(1 + i % 3, 0, make_address(0, 170 + round, i, 0, 0), 1));
            end
            wait_idle(3000, "weight slots");
            ahead = 0;
            for (int i = 1; i < 40; i++) begin
                if (last_landing(make_address(0, 170 + round, i, 0, 0)).rd_cycle <
                    last_landing(lone.address).rd_cycle) begin
                    ahead++;
                end
            end
            if (ahead > 2) begin
                fail($sformatf("weight slots: %0d younger class 1 RDs went ahead of the oldest class 0 read", ahead));
            end
        end
        cfg_set(ADDR_CLASS_MASK + 0, 32'hFFFF);
        cfg_set(ADDR_CLASS_MASK + 4, 32'hFFFF);

        // Turnaround with the smallest limit, both directions
        cfg_set(ADDR_TURN_LIMIT, 2);
        turnaround(0, 2, 6);
        turnaround(1, 2, 7);

        // Refresh clear: after a core reset, short tRP and tRFC and ENABLE set inside the quiet period, so the
        // first ACT meets the PREA, and later ACTs meet REFs every 250 cycles
        core_reset(64);
        for (int i = 0; i < 8; i++) begin
            void'(send(i % 6, 0, row_line(0, 180, i)));
        end
        wait_cycles(100);
        cfg_set(ADDR_T_RP, 2);
        cfg_set(ADDR_T_RFC, 20);
        cfg_set(ADDR_T_REFI, 250);
        enable();
        wait_init();
        for (round = 0; round < 12; round++) begin
            row_stream(0, 6, 4, 0, 0, 181 + round % 3, round * 24);
            wait_cycles(60);
        end
        wait_idle(3000, "refresh clear");
        if (model.command_count[OP_REF] < 5) begin
            fail($sformatf("refresh clear: only %0d REF commands", model.command_count[OP_REF]));
        end
    endtask

    // ------------------------------------------------------------------------
    // Test: an older command against a stream of younger ones
    // ------------------------------------------------------------------------

    // Allowance of the turnaround limit beyond TURN_LIMIT and the turnaround, from the last column
    // command of an older request to the held command, both at the pins. Both reach the pins three
    // cycles after their grants (specification 5.5), so the allowance counts grants. The readiness
    // computed in the cycle after the older grant finds the held command the oldest and is used a
    // cycle later (5.3). The stuck flags are registered and the count follows one cycle later (5.4).
    // The block is registered, and the readiness it stops is registered too (5.1), so one more
    // command of the other direction can be granted. The held command follows that one by the
    // turnaround, with one cycle for the kind of the last grant, which masks it (5.3).
    localparam int TURN_ALLOWANCE = 6;

    // Allowance of each step of an older row miss: its PRE after the last older column command on
    // its bank, and its ACT after the PRE. The bank timers let a command follow at exactly its rule
    // (specification 6.1), and every rule of these steps is above the three cycles between two
    // commands to one bank (5.3). One cycle a step is allowed for another entry's command on the bus,
    // and one for the entry's row flag, which follows the command stage (4.3).
    localparam int ROW_STEP_ALLOWANCE = 2;

    bit     feed_run;
    int     feed_depth;
    ksch_op feed_ops [$];

    // Row-hit stream on one bank of bank groups group to group + groups - 1. Each port keeps
    // feed_depth requests outstanding, so the buffer never fills and the stream has no gap.
    task automatic feed(int first_port, int ports, bit write, int row, int bank, int group, int groups);
        ksch_op_list sent [PORTS];
        int          count;
        count = 0;
        for (int p = 0; p < PORTS; p++) begin
            sent[p] = new();
        end
        while (feed_run) begin
            for (int p = first_port; p < first_port + ports; p++) begin
                ksch_op_list list;
                list = sent[p];
                while (list.items.size() > 0 && list.items[0].done) begin
                    void'(list.items.pop_front());
                end
                while (list.items.size() < feed_depth) begin
                    ksch_op op;
                    op = send(p, write, make_address(0, row, (count / groups) % 120, bank, group + count % groups));
                    list.items.push_back(op);
                    feed_ops.push_back(op);
                    count++;
                end
            end
            @(posedge core_clk);
        end
    endtask

    task automatic wait_fed(int count);
        bit waiting;
        do begin
            @(posedge core_clk);
            waiting = feed_ops.size() < count;
            foreach (feed_ops[i]) begin
                if (feed_ops[i].transfer_cycle == NEVER) begin
                    waiting = 1;
                end
            end
        end while (waiting);
    endtask

    // Waits until every request of a list has its response. A request handed to its port's driver
    // is neither queued nor outstanding until it crosses the pins, so the list is watched itself.
    task automatic wait_done(ksch_op ops [$], int limit, string what);
        longint start;
        start = cycle;
        foreach (ops[i]) begin
            while (!ops[i].done) begin
                @(posedge core_clk);
                if (cycle - start > limit) begin
                    fail($sformatf("%s: %s not done within %0d cycles", what, ops[i].describe(), limit));
                    return;
                end
            end
        end
    endtask

    // A stream from ports 1 to 5 with a lone request of port 0 in it, taken while ENABLE is low in
    // age order: half the stream, the lone request, the other half. The block takes one request a
    // cycle from the ports in turn (interface specification 4.2), so PORTS + 2 cycles between them
    // settle the order. The stream then runs on with ENABLE set.
    task automatic stream_with_lone(int depth, bit write, int row, int bank, int group, int groups, bit lone_write,
                                    logic [33:0] lone_address, output ksch_op lone);
        cfg_set(ADDR_CTRL, 0);
        feed_ops.delete();
        feed_run   = 1;
        feed_depth = (depth + 1) / 2;
        fork
            feed(1, 5, write, row, bank, group, groups);
        join_none
        wait_fed(5 * feed_depth);
        wait_cycles(PORTS + 2);
        lone = send(0, lone_write, lone_address);
        while (lone.transfer_cycle == NEVER) begin
            @(posedge core_clk);
        end
        wait_cycles(PORTS + 2);
        feed_depth = depth;
        wait_fed(5 * depth);
        enable();
    endtask

    // Last column command of the stream requests older than a request, zero while one is not known
    function automatic longint older_column(ksch_op later);
        longint last;
        last = 0;
        foreach (feed_ops[i]) begin
            if (feed_ops[i].transfer_cycle < later.transfer_cycle) begin
                if (column_cycle(feed_ops[i]) == 0) begin
                    return 0;
                end
                if (column_cycle(feed_ops[i]) > last) begin
                    last = column_cycle(feed_ops[i]);
                end
            end
        end
        return last;
    endfunction

    function automatic int commands_between(int op, int bank, longint from, longint to);
        int count;
        count = 0;
        foreach (command_log[i]) begin
            if (command_log[i] > from && command_log[i] < to && command_op[i] == op &&
                (bank < 0 || command_bank[i] == bank)) begin
                count++;
            end
        end
        return count;
    endfunction

    // First command of a kind to a bank and row from an index of the command log on, zero if none
    function automatic longint row_command(int op, int bank, int row, int from);
        for (int i = from; i < command_log.size(); i++) begin
            if (command_op[i] == op && command_bank[i] == bank && command_row[i] == row) begin
                return command_log[i];
            end
        end
        return 0;
    endfunction

    // Earliest start of the last refresh round, or the end of initialization. A round starts at most
    // 134 cycles before its first PREA, three cycles of hold and the wait for PRE timers (6.2).
    function automatic longint last_round_start();
        longint first;
        first = 0;
        for (int i = command_log.size() - 1; i >= 0 && command_log[i] > model.init_done_cycle; i--) begin
            if (command_op[i] == OP_PREA) begin
                if (first > 0 && first - command_log[i] > 20) begin
                    break;
                end
                first = command_log[i];
            end
        end
        return (first > 0) ? first - 134 : model.init_done_cycle;
    endfunction

    // Lets the next refresh round pass first when it could start within span cycles. Rounds start
    // T_REFI apart (specification 6.2).
    task automatic clear_of_refresh(int span);
        longint refs;
        if (last_round_start() + model.value(ADDR_T_REFI) > cycle + span) begin
            return;
        end
        refs = model.command_count[OP_REF];
        while (model.command_count[OP_REF] < refs + $countones(model.value(ADDR_CID_MASK))) begin
            wait_command(OP_REF, model.value(ADDR_T_REFI) + 2000, "refresh round before a starvation case");
        end
        wait_cycles(model.value(ADDR_T_RFC) + 10);
    endtask

    // A lone column command against a stream of the other direction spaced one cycle less than the
    // turnaround. Once it is the oldest column request it must issue within TURN_LIMIT, the
    // turnaround and the allowance (interface specification 4.2). The stream stops once that has
    // passed, so the run goes on.
    task automatic turn_starved(bit lone_write, int limit, int row);
        ksch_op lone;
        ksch_op opening [$];
        longint oldest;
        longint column;
        longint first;
        longint previous;
        int     turn;
        int     spacing;
        int     bound;
        int     lag;
        int     others;
        int     closest;
        int     widest;
        string  held;
        string  held_name;
        string  other;

        cfg_set(ADDR_TURN_LIMIT, limit);
        turn      = lone_write ? model.value(ADDR_T_RTW) : model.value(ADDR_WL) + 2 + model.value(ADDR_T_WTR_S);
        spacing   = lone_write ? model.value(ADDR_T_CCD_S) : model.value(ADDR_T_CCD_L_WR);
        bound     = limit + turn + TURN_ALLOWANCE;
        lag       = lone_write ? model.value(ADDR_WL) + 2 : 1;
        held      = lone_write ? string'("write") : string'("read");
        held_name = lone_write ? string'("WR") : string'("RD");
        other     = lone_write ? string'("RD") : string'("WR");
        clear_of_refresh(2500);

        // Row opened on every bank group
        opening.delete();
        for (int g = 0; g < BANK_GROUPS; g++) begin
            opening.push_back(send(g % PORTS, 0, make_address(0, row, 127, 0, g)));
        end
        wait_done(opening, 2000, "rows opened for the turnaround limit");

        // Reads on bank groups 1 to 7 spaced by T_CCD, or writes on bank group 1 spaced by T_CCD_L_WR
        stream_with_lone(lone_write ? 5 : 2, !lone_write, row, 0, 1, lone_write ? 7 : 1, lone_write,
                         make_address(0, row, 126, 0, 0), lone);

        // Watchdog
        oldest = 0;
        while (column_cycle(lone) == 0) begin
            @(posedge core_clk);
            oldest = older_column(lone);
            if ((oldest > 0 && cycle > oldest + bound + lag) || cycle - lone.transfer_cycle > 4000) begin
                break;
            end
        end
        feed_run = 0;
        first    = cycle;
        column   = column_cycle(lone);
        if (column == 0) begin
            others = commands_between(lone_write ? OP_RD : OP_WR, -1, oldest, cycle);
            fail({$sformatf("turnaround limit: lone %s, the oldest column request from cycle %0d, ", held, oldest),
                  $sformatf("has no %s by cycle %0d, bound %0d (TURN_LIMIT %0d, turnaround %0d, allowance %0d), ",
                            held_name, cycle - lag, bound, limit, turn, TURN_ALLOWANCE),
                  $sformatf("%0d %ss meanwhile, %0d cycles apart", others, other, spacing)});
            while (column_cycle(lone) == 0 && cycle - first < 4000) begin
                @(posedge core_clk);
            end
            wait_idle(4000, "turnaround limit, stream stopped");
            return;
        end
        oldest = older_column(lone);
        wait_idle(4000, "turnaround limit");

        // The other direction between the two, to show the stream held the lone command
        others   = 0;
        closest  = 1000;
        widest   = 0;
        previous = 0;
        foreach (command_log[i]) begin
            if (command_log[i] > oldest && command_log[i] < column &&
                command_op[i] == (lone_write ? OP_RD : OP_WR)) begin
                others++;
                if (previous > 0 && command_log[i] - previous < closest) begin
                    closest = int'(command_log[i] - previous);
                end
                if (previous > 0 && command_log[i] - previous > widest) begin
                    widest = int'(command_log[i] - previous);
                end
                previous = command_log[i];
            end
        end
        note({$sformatf("turnaround limit: lone %s oldest from cycle %0d, %s at %0d, %0d cycles later (bound %0d), ",
                        held, oldest, held_name, column, column - oldest, bound),
              $sformatf("%0d %ss between, spaced %0d to %0d", others, other, closest, widest)});
        if (oldest <= 0) begin
            fail($sformatf("turnaround limit: no older request found for the lone %s", held));
        end else if (refresh_between(oldest, column)) begin
            fail($sformatf("turnaround limit: stimulus, a refresh round between cycles %0d and %0d", oldest, column));
        end else if (column - oldest > bound) begin
            fail({$sformatf("turnaround limit: %s of the lone %s at cycle %0d, %0d cycles after it became the oldest ",
                            held_name, held, column, column - oldest),
                  $sformatf("column request at cycle %0d, bound %0d (TURN_LIMIT %0d, turnaround %0d, allowance %0d)",
                            oldest, bound, limit, turn, TURN_ALLOWANCE)});
        end else if (others < limit / spacing - 2) begin
            fail($sformatf("turnaround limit: stimulus, only %0d %ss after the lone %s became the oldest, limit %0d",
                           others, other, held, limit));
        end
    endtask

    // An older row miss against a stream of younger row hits on its bank. Its PRE follows the older
    // hits by the bank's PRE rule, its ACT follows by T_RP and its column command by T_RCD, whatever
    // the younger hits do.
    task automatic older_miss(bit write, int row);
        ksch_op miss;
        ksch_op opening [$];
        longint oldest;
        longint activate;
        longint column;
        longint first;
        int     recovery;
        int     bound;
        int     mark;
        int     younger;
        string  kind;

        kind     = write ? string'("write") : string'("read");
        recovery = write ? model.value(ADDR_WL) + 2 + model.value(ADDR_T_WR) : model.value(ADDR_T_RTP);
        bound    = recovery + model.value(ADDR_T_RP) + 2 * ROW_STEP_ALLOWANCE;
        clear_of_refresh(2500);
        opening.push_back(send(1, write, make_address(0, row, 127, 0, 0)));
        wait_done(opening, 2000, "row opened for an older miss");

        // Row hits on bank group 0 bank 0 from ports 1 to 5, the miss from port 0
        mark = command_log.size();
        stream_with_lone(write ? 2 : 5, write, row, 0, 0, 1, write, make_address(0, row + 1, 126, 0, 0), miss);

        // Watchdog
        activate = 0;
        oldest   = 0;
        while (activate == 0) begin
            @(posedge core_clk);
            activate = row_command(OP_ACT, 0, row + 1, mark);
            oldest   = older_column(miss);
            if ((oldest > 0 && cycle > oldest + bound + 1) || cycle - miss.transfer_cycle > 4000) begin
                break;
            end
        end
        feed_run = 0;
        if (activate == 0) begin
            younger = commands_between(write ? OP_WR : OP_RD, 0, oldest, cycle);
            fail({$sformatf("older row miss: %s of row %0d, no ACT by cycle %0d, %0d cycles after the last column ",
                            kind, row + 1, cycle, cycle - oldest),
                  $sformatf("command of an older hit on its bank at cycle %0d, bound %0d ", oldest, bound),
                  $sformatf("(%s %0d, T_RP %0d, allowance %0d), ", write ? string'("WL + 2 + T_WR") : string'("T_RTP"),
                            recovery, model.value(ADDR_T_RP), 2 * ROW_STEP_ALLOWANCE),
                  $sformatf("%0d younger %ss on the bank meanwhile", younger, write ? string'("WR") : string'("RD"))});
            wait_idle(4000, "older row miss, stream stopped");
            return;
        end
        first = cycle;
        while (column_cycle(miss) == 0 && cycle - first < 2000) begin
            @(posedge core_clk);
        end
        column = column_cycle(miss);
        oldest = older_column(miss);
        wait_idle(4000, "older row miss");
        note($sformatf("older row miss: %s, last older hit at cycle %0d, ACT at %0d (%0d later, bound %0d), %s %0d",
                       kind, oldest, activate, activate - oldest, bound, "column command at", column));
        if (refresh_between(oldest, column)) begin
            fail($sformatf("older row miss: stimulus, a refresh round between cycles %0d and %0d", oldest, column));
        end else if (activate - oldest > bound) begin
            fail({$sformatf("older row miss: %s of row %0d, ACT at cycle %0d, %0d cycles after the last column ",
                            kind, row + 1, activate, activate - oldest),
                  $sformatf("command of an older hit on its bank at cycle %0d, bound %0d", oldest, bound)});
        end else if (column == 0 || column - activate > model.value(ADDR_T_RCD) + ROW_STEP_ALLOWANCE) begin
            fail($sformatf("older row miss: %s of row %0d, column command at cycle %0d after its ACT at %0d, bound %0d",
                           kind, row + 1, column, activate, model.value(ADDR_T_RCD) + ROW_STEP_ALLOWANCE));
        end
    endtask

    // Two reads of one bank, rows apart, each behind a write of its own port whose data comes late.
    // Neither read can issue its RD before its port's WR (specification 5.4), so while both wait the
    // bank is opened at most once, and a refresh PREA starts the count again.
    task automatic reads_behind_held_data(int activate_to_precharge, int precharge, int bank, int delay);
        ksch_op writes [2];
        ksch_op reads [2];
        int     mark;
        int     bank_id;
        int     opened;
        int     most;
        longint wait_end;
        longint start;

        cfg_set(ADDR_T_RAS, activate_to_precharge);
        cfg_set(ADDR_T_RP, precharge);
        clear_of_refresh(delay + 1500);
        bank_id = 5 * BANKS + bank;
        mark    = command_log.size();
        for (int p = 0; p < 2; p++) begin
            writes[p] = send(p, 1, make_address(0, 70 + bank, 8 * p, 1, 2 + p), 0, 0, DATA_AFTER, delay);
            reads[p]  = send(p, 0, make_address(0, 80 + 4 * bank + p, 0, bank, 5));
        end
        start = cycle;
        while (!writes[0].issued || !writes[1].issued) begin
            @(posedge core_clk);
            if (cycle - start > delay + 2000) begin
                fail($sformatf("reads behind held data: the writes did not issue within %0d cycles", delay + 2000));
                break;
            end
        end
        wait_end = writes[0].issue_cycle < writes[1].issue_cycle ? writes[0].issue_cycle : writes[1].issue_cycle;
        opened = 0;
        most   = 0;
        for (int i = mark; i < command_log.size() && command_log[i] < wait_end; i++) begin
            if (command_op[i] == OP_PREA && command_bank[i] / 32 == 0) begin
                opened = 0;
            end
            if (command_op[i] == OP_ACT && command_bank[i] == bank_id) begin
                opened++;
                if (opened > most) begin
                    most = opened;
                end
            end
        end
        wait_idle(3000, "reads behind held data");
        note($sformatf("reads behind held data: bank group 5 bank %0d opened %0d times before the first WR at %0d (%s)",
                       bank, most, wait_end, $sformatf("T_RAS %0d, T_RP %0d", activate_to_precharge, precharge)));
        if (most > 1) begin
            fail({$sformatf("reads behind held data: bank group 5 bank %0d opened %0d times before cycle %0d, ", bank,
                            most, wait_end),
                  $sformatf("while neither read could issue its RD (T_RAS %0d, T_RP %0d)", activate_to_precharge,
                            precharge)});
        end
        if (!reads[0].done || !reads[1].done) begin
            fail("reads behind held data: a read did not complete after its write data came");
        end
    endtask

    // A write held by T_CCD_L_WR alone is the oldest column request, in each buffer entry in turn.
    // A request is written into the first free entry (specification 4.1), so an empty buffer takes
    // request i into entry i while ENABLE is low. For entry e above 0 the requests, one port at a
    // time, are e - 1 reads, the write that starts T_CCD_L_WR on bank group 0 (entry e - 1), the held
    // write (entry e) and a stream of reads of bank groups 1 to 7. With ENABLE set the older reads and
    // the first write issue, and the held write is then the oldest column request. For entry 0 the
    // first write issues alone and leaves the buffer with its WR before the held write is sent. No
    // turnaround holds the write until its T_CCD_L_WR runs out, so the reads must go on at their own
    // timing from the write-to-read turnaround of the first WR until then (interface specification
    // 4.2).
    task automatic group_timing_in_entry(int held_entry, int limit, int row);
        ksch_op opening [$];
        ksch_op older [$];
        ksch_op writes [$];
        ksch_op stream [$];
        longint sent;
        longint first_wr;
        longint start;
        longint finish;
        longint previous;
        longint newest;
        int     widest;
        int     reads;
        int     bound;

        cfg_set(ADDR_TURN_LIMIT, limit);
        clear_of_refresh(1500);

        // Row opened on every bank group
        for (int g = 0; g < BANK_GROUPS; g++) begin
            opening.push_back(send(g % PORTS, 0, make_address(0, row, 127, 0, g)));
        end
        wait_done(opening, 2000, "rows opened for a held write");
        wait_idle(2000, "buffer emptied for a held write");

        if (held_entry == 0) begin
            // The first write issues alone and leaves the buffer with its WR, so the held write and
            // then the stream find the buffer empty
            sent = cycle;
            writes.push_back(send(0, 1, make_address(0, row, 0, 0, 0)));
            while (commands_between(OP_WR, -1, sent, cycle + 1) == 0) begin
                @(posedge core_clk);
            end
            writes.push_back(send(0, 1, make_address(0, row, 1, 0, 0)));
            while (writes[1].transfer_cycle == NEVER) begin
                @(posedge core_clk);
            end
            wait_cycles(3);
            for (int i = 0; i < 70; i++) begin
                stream.push_back(send(1 + i % 5, 0, make_address(0, row, 10 + i / 7, 0, 1 + i % 7)));
            end
        end else begin
            // Taken in entry order while ENABLE is low, each port once the one before has been taken
            cfg_set(ADDR_CTRL, 0);
            wait_cycles(8);
            for (int i = 0; i < held_entry - 1; i++) begin
                older.push_back(send(1 + i / 8, 0, make_address(0, row, i / 7, 0, 1 + i % 7)));
                if (i % 8 == 7 || i == held_entry - 2) begin
                    while (older[i].transfer_cycle == NEVER) begin
                        @(posedge core_clk);
                    end
                    wait_cycles(6);
                end
            end
            writes.push_back(send(0, 1, make_address(0, row, 0, 0, 0)));
            writes.push_back(send(0, 1, make_address(0, row, 1, 0, 0)));
            while (writes[1].transfer_cycle == NEVER) begin
                @(posedge core_clk);
            end
            wait_cycles(6);
            for (int i = 0; i < 70; i++) begin
                stream.push_back(send(1 + i % 5, 0, make_address(0, row, 10 + i / 7, 0, 1 + i % 7)));
            end
            wait_cycles(20);
            enable();
        end
        wait_done(writes, 4000, "held write");
        wait_idle(4000, "reads beside a held write");

        // RDs from the write-to-read turnaround of the first WR to the end of T_CCD_L_WR
        first_wr = writes[0].issue_cycle;
        start    = first_wr + model.value(ADDR_WL) + 2 + model.value(ADDR_T_WTR_S);
        finish   = first_wr + model.value(ADDR_T_CCD_L_WR);
        previous = start;
        widest   = 0;
        reads    = 0;
        foreach (read_log[i]) begin
            if (read_log[i] >= start && read_log[i] <= finish) begin
                reads++;
                if (read_log[i] - previous > widest) begin
                    widest = int'(read_log[i] - previous);
                end
                previous = read_log[i];
            end
        end
        if (finish - previous > widest) begin
            widest = int'(finish - previous);
        end
        newest = 0;
        foreach (older[i]) begin
            if (column_cycle(older[i]) > newest) begin
                newest = column_cycle(older[i]);
            end
        end
        // The stream rotates over seven bank groups, so T_CCD_S alone spaces its RDs. The bound leaves
        // room for a read that waits on its own group's T_CCD_L.
        bound = 2 * model.value(ADDR_T_CCD_L);
        note({$sformatf("held write in entry %0d (TURN_LIMIT %0d): WRs at %0d and %0d, ", held_entry, limit, first_wr,
                        writes[1].issue_cycle),
              $sformatf("%0d RDs from %0d to %0d, widest gap %0d (bound %0d)", reads, start, finish, widest, bound)});
        if (refresh_between(first_wr - 100, writes[1].issue_cycle)) begin
            fail($sformatf("held write in entry %0d: stimulus, a refresh round beside the writes", held_entry));
        end else if (newest > first_wr || writes[1].issue_cycle < finish) begin
            fail({$sformatf("held write in entry %0d: stimulus, the older reads end at cycle %0d, ", held_entry,
                            newest),
                  $sformatf("WRs at %0d and %0d", first_wr, writes[1].issue_cycle)});
        end else if (column_cycle(stream[stream.size() - 1]) <= finish) begin
            fail($sformatf("held write in entry %0d: stimulus, the read stream ended before T_CCD_L_WR", held_entry));
        end else if (widest > bound) begin
            fail({$sformatf("held write in entry %0d: no RD for %0d cycles up to cycle %0d, ", held_entry, widest,
                            finish),
                  $sformatf("while the oldest column request waits for T_CCD_L_WR alone (bound %0d)", bound)});
        end
    endtask

    // A column command held only by turnaround while an older row-hit read of port 0 waits for port
    // 0's write, whose data comes 3,000 cycles after its request. That write wants no column command
    // without its data (specification 5.1), and the read waits for its port's order, not for
    // turnaround, so the held command is the oldest column request among the writes and the reads
    // that their port allows (specification 5.4). Once every stream request older than it has its
    // column command, it must issue within TURN_LIMIT, the turnaround and the allowance (interface
    // specification 4.2). The stream then stops and port 0's data is sent, so the run goes on.
    task automatic turn_behind_port_order(bit held_write, int limit, int row);
        ksch_op opening [$];
        ksch_op late_write;
        ksch_op blocked_read;
        ksch_op held;
        longint oldest;
        longint column;
        longint stopped;
        longint previous;
        int     turn;
        int     bound;
        int     lag;
        int     others;
        int     closest;
        int     widest;
        string  held_kind;
        string  held_name;
        string  other;
        string  turn_name;
        bit     timed_out;

        cfg_set(ADDR_TURN_LIMIT, limit);
        // A held read of bank group 0 waits on writes of other groups, so T_WTR_S applies
        turn      = held_write ? model.value(ADDR_T_RTW) : model.value(ADDR_WL) + 2 + model.value(ADDR_T_WTR_S);
        turn_name = held_write ? string'("T_RTW") : string'("WL + 2 + T_WTR_S");
        bound     = limit + turn + TURN_ALLOWANCE;
        lag       = held_write ? model.value(ADDR_WL) + 2 : 1;
        held_kind = held_write ? string'("write") : string'("read");
        held_name = held_write ? string'("WR") : string'("RD");
        other     = held_write ? string'("RD") : string'("WR");
        clear_of_refresh(2000);

        // Row opened on every bank group
        for (int g = 0; g < BANK_GROUPS; g++) begin
            opening.push_back(send(g % PORTS, 0, make_address(0, row, 127, 0, g)));
        end
        wait_done(opening, 2000, "rows opened beside a read behind its port's order");

        // Port 0: a write of bank group 0 with late data, then a read of bank group 1
        late_write = send(0, 1, make_address(0, row, 126, 0, 0), 0, 0, DATA_AFTER, 3000);
        wait_cycles(2);
        blocked_read = send(0, 0, make_address(0, row, 126, 0, 1));

        // Row hits of the other direction from ports 2 to 5 over bank groups 2 to 7
        wait_cycles(38);
        feed_ops.delete();
        feed_run   = 1;
        feed_depth = 8;
        fork
            feed(2, 4, !held_write, row, 0, 2, 6);
        join_none

        // Held command from port 1 to bank group 0
        wait_cycles(held_write ? 200 : 250);
        held = send(1, held_write, make_address(0, row, 125, 0, 0));

        // Watchdog, well before port 0's data is due
        oldest = 0;
        while (column_cycle(held) == 0) begin
            @(posedge core_clk);
            oldest = older_column(held);
            if ((oldest > 0 && cycle > oldest + bound + lag) || cycle - late_write.transfer_cycle > 2500) begin
                break;
            end
        end
        feed_run  = 0;
        stopped   = cycle;
        column    = column_cycle(held);
        timed_out = column == 0;
        if (timed_out) begin
            others = commands_between(held_write ? OP_RD : OP_WR, -1, oldest, cycle);
            fail({$sformatf("turnaround limit behind port order: held %s, the oldest column request from ", held_kind),
                  $sformatf("cycle %0d, has no %s by cycle %0d, bound %0d (TURN_LIMIT %0d, %s %0d, allowance %0d), ",
                            oldest, held_name, cycle - lag, bound, limit, turn_name, turn, TURN_ALLOWANCE),
                  $sformatf("%0d %ss meanwhile, while port 0's read waits for its write's data", others, other)});
            while (column_cycle(held) == 0 && cycle - stopped < 2000) begin
                @(posedge core_clk);
            end
            column = column_cycle(held);
            note($sformatf("turnaround limit behind port order: held %s, %s at %0d once the stream stopped at %0d",
                           held_kind, held_name, column, stopped));
        end
        oldest = older_column(held);
        if (column_cycle(blocked_read) != 0) begin
            fail("turnaround limit behind port order: stimulus, port 0's read had its RD before the data");
        end

        // Port 0's data, then the drain
        late_write.data_delay = 0;
        wait_idle(4000, "turnaround limit behind port order");
        if (timed_out) begin
            return;
        end

        // The other direction between the two, to show the stream held the command
        others   = 0;
        closest  = 1000;
        widest   = 0;
        previous = 0;
        foreach (command_log[i]) begin
            if (command_log[i] > oldest && command_log[i] < column &&
                command_op[i] == (held_write ? OP_RD : OP_WR)) begin
                others++;
                if (previous > 0 && command_log[i] - previous < closest) begin
                    closest = int'(command_log[i] - previous);
                end
                if (previous > 0 && command_log[i] - previous > widest) begin
                    widest = int'(command_log[i] - previous);
                end
                previous = command_log[i];
            end
        end
        note({$sformatf("turnaround limit behind port order: held %s oldest from cycle %0d, %s at %0d, ", held_kind,
                        oldest, held_name, column),
              $sformatf("%0d cycles later (bound %0d, TURN_LIMIT %0d), %0d %ss between, spaced %0d to %0d; ",
                        column - oldest, bound, limit, others, other, closest, widest),
              $sformatf("port 0's WR at %0d and RD at %0d", late_write.issue_cycle, column_cycle(blocked_read))});
        if (oldest <= 0) begin
            fail($sformatf("turnaround limit behind port order: no older request found for the held %s", held_kind));
        end else if (refresh_between(oldest, column)) begin
            fail($sformatf("turnaround limit behind port order: stimulus, a refresh round between cycles %0d and %0d",
                           oldest, column));
        end else if (column - oldest > bound) begin
            fail({$sformatf("turnaround limit behind port order: %s of the held %s at cycle %0d, ", held_name,
                            held_kind, column),
                  $sformatf("%0d cycles after it became the oldest column request at cycle %0d, ", column - oldest,
                            oldest),
                  $sformatf("bound %0d (TURN_LIMIT %0d, %s %0d, allowance %0d)", bound, limit, turn_name, turn,
                            TURN_ALLOWANCE)});
        end else if (others < limit / 3 - 2) begin
            fail($sformatf("turnaround limit behind port order: stimulus, only %0d %ss after the held %s was oldest",
                           others, other, held_kind));
        end
    endtask

    // Back to the register reset values, for the directed cases that start from them
    task automatic reset_values();
        wait_idle(4000, "before the core reset");
        core_reset(64);
        wait_init();
    endtask

    task automatic test_turnaround_spacing();
        read_latency   = 12;
        latency_jitter = 0;
        cfg_set(ADDR_T_REFI, 8191);
        enable();

        // Turnaround limit: a write held by reads one cycle short of T_RTW
        cfg_set(ADDR_T_CCD_S, 3);
        cfg_set(ADDR_T_CCD_L, 3);
        turn_starved(1, 16, 200);
        cfg_set(ADDR_T_CCD_S, 2);
        cfg_set(ADDR_T_CCD_L, 2);
        cfg_set(ADDR_T_RTW, 3);
        turn_starved(1, 0, 201);
        turn_starved(1, 32, 202);
        cfg_set(ADDR_T_CCD_L, 5);
        cfg_set(ADDR_T_RTW, 4);

        // Turnaround limit: a read held by writes of another bank group one cycle short of
        // WL + 2 + T_WTR_S
        turn_starved(0, 35, 203);
        turn_starved(0, 53, 204);
        turn_starved(0, 255, 205);

        // Reads beside a write held by T_CCD_L_WR alone, which sits in each buffer entry in turn, with
        // TURN_LIMIT 0 to 4
        cfg_set(ADDR_T_CCD_L_WR, 63);
        for (int entry = 0; entry < model.entries; entry++) begin
            group_timing_in_entry(entry, entry % 5, 206);
        end
        cfg_set(ADDR_T_CCD_L_WR, 18);
        cfg_set(ADDR_TURN_LIMIT, 16);

        // Turnaround limit: a write held by reads beside an older read of port 0 behind its write
        // with late data, from the register reset values
        reset_values();
        cfg_set(ADDR_T_CCD_S, 2);
        cfg_set(ADDR_T_CCD_L, 2);
        cfg_set(ADDR_T_RTW, 6);
        cfg_set(ADDR_T_REFI, 8191);
        enable();
        turn_behind_port_order(1, 0, 5);
        turn_behind_port_order(1, 40, 6);

        // The same with a read held by writes
        reset_values();
        cfg_set(ADDR_T_CCD_L_WR, 8);
        cfg_set(ADDR_WL, 13);
        cfg_set(ADDR_T_WTR_S, 8);
        cfg_set(ADDR_T_WTR_L, 8);
        cfg_set(ADDR_T_REFI, 8191);
        enable();
        turn_behind_port_order(0, 16, 7);
        turn_behind_port_order(0, 255, 8);
    endtask

    task automatic test_bank_rows();
        read_latency   = 12;
        latency_jitter = 0;
        cfg_set(ADDR_T_REFI, 8191);
        enable();

        // Older row miss against younger row hits, reads and writes
        older_miss(0, 210);
        older_miss(1, 212);

        // Two reads behind held write data on one bank, short T_RAS and T_RP
        reads_behind_held_data(1, 1, 0, 500);
        reads_behind_held_data(4, 6, 1, 500);
        reads_behind_held_data(8, 8, 2, 500);
    endtask

    // ------------------------------------------------------------------------
    // Test: refresh rounds against CID_MASK writes and T_RFC_DLR
    // ------------------------------------------------------------------------

    // Every REF of a round goes to a chip ID that had its PREA in that round (interface
    // specification 6.3). A round's PREAs come before its REFs, so a PREA after a REF opens the
    // next round. REFs before log index from were judged already.
    function automatic void check_round_prea(int from);
        logic [15:0] precharged;
        bit          refreshing;
        precharged = '0;
        refreshing = 0;
        foreach (command_log[i]) begin
            int cid;
            if (command_log[i] <= model.init_done_cycle) begin
                continue;
            end
            cid = command_bank[i] / 32;
            if (command_op[i] == OP_PREA) begin
                if (refreshing) begin
                    precharged = '0;
                    refreshing = 0;
                end
                precharged[cid] = 1;
            end
            if (command_op[i] == OP_REF) begin
                refreshing = 1;
                if (!precharged[cid] && i >= from) begin
                    fail($sformatf("refresh round: REF to chip ID %0d at cycle %0d without a PREA to it in its round",
                                   cid, command_log[i]));
                end
            end
        end
    endfunction

    task automatic wait_refs(int count, string what);
        longint refs;
        refs = model.command_count[OP_REF];
        while (model.command_count[OP_REF] < refs + count) begin
            wait_command(OP_REF, model.value(ADDR_T_REFI) + 2000, what);
        end
    endtask

    // CID_MASK written back to name a chip ID whose bank is open, while a round is under way
    // (STATUS[3]) and after that round's PREA to the other chip ID. The other chip ID has one bank
    // open, and the chip ID left out of the round has every other bank open, since a bank is open
    // for one chip ID at a time.
    task automatic mask_written_in_round(int added, int other, int other_group, int row);
        logic [31:0] status;
        logic [15:0] both;
        ksch_op      opening [$];
        ksch_op      hit [$];
        int          activates;
        int          mark;
        longint      prea;
        longint      acked;
        longint      first_ref;
        longint      start;

        both = 16'(1 << added) | 16'(1 << other);
        cfg_set(ADDR_CID_MASK, both);
        wait_refs(2, "round with both chip IDs");
        wait_cycles(model.value(ADDR_T_RFC) + 20);
        opening.push_back(send(0, 0, make_address(added, row, 0, 0, 0)));
        opening.push_back(send(1, 0, make_address(other, row, 0, 0, other_group)));
        for (int bank = 1; bank < BANK_GROUPS * BANKS; bank++) begin
            if (bank != other_group * BANKS) begin
                opening.push_back(send(2 + bank % 4, 0, make_address(added, row, 0, bank % BANKS, bank / BANKS)));
            end
        end
        wait_done(opening, 2000, "rows opened on two chip IDs");
        cfg_set(ADDR_CID_MASK, 16'(1 << other));
        if (model.open_row[added][0][0] < 0) begin
            fail($sformatf("refresh round: stimulus, the bank of chip ID %0d closed before the round", added));
            return;
        end
        for (int bank = 1; bank < BANK_GROUPS * BANKS; bank++) begin
            if (bank != other_group * BANKS && model.open_row[added][bank / BANKS][bank % BANKS] != row) begin
                fail($sformatf("refresh round: stimulus, bank %0d of chip ID %0d closed before the round", bank,
                               added));
            end
        end

        // A round under way, then its PREA to the other chip ID
        mark   = command_log.size();
        start  = cycle;
        status = '0;
        while (!status[3]) begin
            cfg_get(ADDR_STATUS, status);
            if (cycle - start > model.value(ADDR_T_REFI) + 1000) begin
                fail("refresh round: stimulus, STATUS[3] never set");
                return;
            end
        end
        prea = 0;
        while (prea == 0) begin
            for (int i = mark; i < command_log.size(); i++) begin
                if (command_op[i] == OP_PREA && command_bank[i] / 32 == other) begin
                    prea = command_log[i];
                end
            end
            if (prea == 0) begin
                @(posedge core_clk);
            end
            if (cycle - start > model.value(ADDR_T_REFI) + 1500) begin
                fail($sformatf("refresh round: stimulus, no PREA to chip ID %0d in the round", other));
                return;
            end
        end
        cfg_set(ADDR_CID_MASK, both);
        acked     = model.changed_cycle[model.register_index(ADDR_CID_MASK)];
        first_ref = 0;
        for (int i = mark; i < command_log.size() && first_ref == 0; i++) begin
            if (command_op[i] == OP_REF) begin
                first_ref = command_log[i];
            end
        end
        note($sformatf("refresh round: CID_MASK 0x%04h taken at cycle %0d, %0d cycles after the PREA to chip ID %0d",
                       both, acked, acked - prea, other));
        if (first_ref > 0 && first_ref <= acked) begin
            fail($sformatf("refresh round: stimulus, CID_MASK acknowledged at cycle %0d, after the first REF at %0d",
                           acked, first_ref));
        end

        // The round's PREA went to the other chip ID alone, so the rows of this chip ID are still open
        // and a read of each is a row hit, served with no ACT (specification 5.1). The reads are sent
        // once CID_MASK names the chip ID again (interface specification 6.3).
        for (int bank = 0; bank < BANK_GROUPS * BANKS; bank++) begin
            if (bank != other_group * BANKS) begin
                hit.push_back(send(2 + bank % 4, 0, make_address(added, row, 1, bank % BANKS, bank / BANKS)));
            end
        end

        // This round and the next, which names both chip IDs
        start = cycle;
        while (model.last_refresh[added] < acked && cycle - start < model.value(ADDR_T_REFI) + 1500) begin
            @(posedge core_clk);
        end
        if (model.last_refresh[added] < acked) begin
            fail($sformatf("refresh round: no REF to chip ID %0d within %0d cycles of CID_MASK naming it", added,
                           model.value(ADDR_T_REFI) + 1500));
        end
        wait_cycles(model.value(ADDR_T_RFC_DLR) + model.value(ADDR_T_RFC) + 20);
        check_round_prea(mark);

        // Row hits of the chip ID left out of the round
        wait_done(hit, 2000, "refresh round: reads of the rows left open");
        activates = 0;
        foreach (hit[i]) begin
            int bank;
            int count;
            bank  = field_bg(hit[i].address) * BANKS + field_ba(hit[i].address);
            count = commands_between(OP_ACT, added * 32 + bank, hit[i].transfer_cycle, column_cycle(hit[i]) + 1);
            if (count > 0 || column_cycle(hit[i]) == 0) begin
                fail({$sformatf("refresh round: read of the row left open on chip ID %0d bank group %0d bank %0d, ",
                                added, field_bg(hit[i].address), field_ba(hit[i].address)),
                      $sformatf("%0d ACTs to its bank before its RD at cycle %0d", count, column_cycle(hit[i]))});
            end
            activates += count;
        end
        note($sformatf("refresh round: %0d reads of the rows left open on chip ID %0d, %0d ACTs before their RDs",
                       hit.size(), added, activates));
    endtask

    // Rounds that follow each other, with T_RFC short and T_RFC_DLR long, under random traffic. The
    // bench's DDR5 checker holds every two REFs to different chip IDs T_RFC_DLR apart, across rounds
    // too, and this counts the round boundaries it judged.
    task automatic consecutive_rounds(int refresh, int other_cid, int precharge);
        logic [33:0] lines [$];
        int          mark;
        longint      refs;
        longint      start;
        longint      last_ref;
        int          last_cid;
        bit          crossed;
        int          boundaries;
        longint      across;
        longint      within_round;
        int          interval;

        // Settings written just after a round
        wait_refs($countones(model.value(ADDR_CID_MASK)), "round before new refresh settings");
        wait_cycles(model.value(ADDR_T_RFC) + 10);
        cfg_set(ADDR_CID_MASK, 32'h000F);
        cfg_set(ADDR_T_RFC, refresh);
        cfg_set(ADDR_T_RFC_DLR, other_cid);
        cfg_set(ADDR_T_RP, precharge);
        interval = 3 * other_cid + refresh + precharge + 150;
        cfg_set(ADDR_T_REFI, interval);
        for (int i = 0; i < 16; i++) begin
            lines.push_back(make_address(i % 4, $urandom_range(0, 3), $urandom_range(0, 127), $urandom_range(0, 3),
                                         $urandom_range(0, 7)));
        end

        // Once the rounds follow each other, traffic may wait until T_REFI is long again, since no
        // ACT, RD or WR is granted from the start of a round to its release (specification 6.2)
        mark  = command_log.size();
        refs  = model.command_count[OP_REF];
        start = cycle;
        while (model.command_count[OP_REF] < refs + 16) begin
            if (model.outstanding_all() + queued_all() < 12) begin
                random_traffic(PORTS, 1, lines, 40, 10);
            end
            wait_cycles(100);
            if (cycle - start > 8000) begin
                fail("consecutive rounds: stimulus, fewer than four rounds in 8000 cycles");
                break;
            end
        end
        cfg_set(ADDR_T_REFI, 2000);
        wait_idle(4000, "traffic after consecutive refresh rounds");

        // Gaps between REFs to different chip IDs, within a round and across rounds
        last_ref     = -1;
        last_cid     = -1;
        crossed      = 0;
        boundaries   = 0;
        across       = NEVER;
        within_round = NEVER;
        for (int i = mark; i < command_log.size(); i++) begin
            if (command_op[i] == OP_PREA) begin
                crossed = 1;
            end
            if (command_op[i] == OP_REF) begin
                if (last_ref >= 0 && command_bank[i] / 32 != last_cid) begin
                    if (crossed) begin
                        boundaries++;
                        if (command_log[i] - last_ref < across) begin
                            across = command_log[i] - last_ref;
                        end
                    end else if (command_log[i] - last_ref < within_round) begin
                        within_round = command_log[i] - last_ref;
                    end
                end
                last_ref = command_log[i];
                last_cid = command_bank[i] / 32;
                crossed  = 0;
            end
        end
        note({$sformatf("consecutive rounds: T_RFC %0d, T_RFC_DLR %0d, T_RP %0d, T_REFI %0d, %0d round boundaries, ",
                        refresh, other_cid, precharge, interval, boundaries),
              $sformatf("REFs to other chip IDs at least %0d cycles apart across rounds, %0d within", across,
                        within_round)});
        if (boundaries < 3) begin
            fail($sformatf("consecutive rounds: stimulus, only %0d round boundaries", boundaries));
        end
    endtask

    task automatic test_refresh_rounds();
        int mark;

        enable();

        // CID_MASK written back during a round, a chip ID below and above the other one. The other
        // chip ID holds bank group 1 bank 0, then bank group 2 bank 0, so the two cases together
        // leave a row open on every bank.
        cfg_set(ADDR_T_RP, 63);
        cfg_set(ADDR_T_RFC, 200);
        cfg_set(ADDR_T_REFI, 1000);
        mask_written_in_round(0, 1, 1, 30);
        mask_written_in_round(2, 1, 2, 31);

        // Consecutive rounds, T_RFC short and T_RFC_DLR long
        mark = command_log.size();
        consecutive_rounds(2, 255, 1);
        consecutive_rounds(20, 200, 4);
        check_round_prea(mark);
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin
        logic [31:0] info;
        int          fixed_latency;

        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("fault=%s", fault)) begin
            fault = "";
        end
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 1.111;
        end
        if (!$value$plusargs("error_limit=%d", error_limit)) begin
            error_limit = 20;
        end
        void'($urandom(seed));

        model  = new();
        timing = new();
        init_stimulus();
        errors = 0;

        // Clocks and PHY settings of the run
        core_period_ps  = int'(period_ns * 1000.0);
        rx_period_ps[0] = 1111;
        rx_period_ps[1] = 1111;
        rx_phase_ps[0]  = $urandom_range(0, 1110);
        rx_phase_ps[1]  = $urandom_range(0, 1110);
        rx_realign_ps[0] = 0;
        rx_realign_ps[1] = 0;
        read_latency    = $urandom_range(8, 40);
        latency_jitter  = 1;

        // A fixed read latency replaces the drawn one, with the rest of the seed's draws unchanged
        if ($value$plusargs("read_latency=%d", fixed_latency)) begin
            read_latency = fixed_latency;
        end
        lane_one_extra  = 0;
        latency_report  = $test$plusargs("latency_report");
        cycle_limit     = 60000;
        foreach (ready_mode[p]) begin
            ready_mode[p]          = READY_ALWAYS;
            ready_percent[p]       = 100;
            data_gap_percent[p]    = 0;
            request_gap_percent[p] = 0;
            beats_taken[p]         = 0;
            ready_limit[p]         = 0;
        end
        latency_checked = 0;
        latency_skipped = 0;
        latency_worst   = 0.0;
        latency_sum     = 0.0;

        cfg_req    = 0;
        cfg_write  = 0;
        cfg_addr   = '0;
        cfg_wdata  = '0;
        scan_en    = 0;
        scan_in    = '0;

        $display("test %s, seed %0d, core period %0d ps, lane phases %0d and %0d ps, read latency %0d%s", test_name,
                 seed, core_period_ps, rx_phase_ps[0], rx_phase_ps[1], read_latency,
                 fault == "" ? "" : {", fault ", fault});

        boot();
        cfg_get(ADDR_INFO, info);
        model.entries = int'(info);
        if (model.entries < 24 || model.entries > 48) begin
            fail($sformatf("INFO reads %0d buffer entries, outside 24 to 48", model.entries));
        end

        case (test_name)
            "workload":       test_workload();
            "hazards": begin
                test_hazards();
                reset_values();
                test_bank_rows();
            end
            "backpressure":   test_backpressure();
            "classes":        test_classes();
            "registers":      test_registers();
            "refresh": begin
                test_refresh();
                reset_values();
                test_refresh_rounds();
            end
            "core_reset":     test_core_reset();
            "lane_reset":     test_lane_reset();
            "all_resets":     test_all_resets();
            "latency":        test_latency();
            "turnaround": begin
                test_turnaround();
                reset_values();
                test_turnaround_spacing();
            end
            "murphi":         test_murphi();
            default:          fail($sformatf("unknown test %s", test_name));
        endcase

        wait_idle(4000, "end of run");
        wait_cycles(20);
        note($sformatf("commands: ACT %0d RD %0d WR %0d PRE %0d PREA %0d REF %0d; timing violations %0d",
                       model.command_count[OP_ACT], model.command_count[OP_RD], model.command_count[OP_WR],
                       model.command_count[OP_PRE], model.command_count[OP_PREA], model.command_count[OP_REF],
                       timing.violations));
        if (model.command_count[OP_RD] == 0 && test_name != "registers") begin
            fail("no RD was issued in the run");
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule

// ============================================================================
// ksch_xcheck_tb.sv : four-state outputs through each reset
// ============================================================================

`timescale 1ns/1ps

// Client port k idle, its outputs on the bench's per-port vectors
`define KSCH_CLIENT(k) \
    .p``k``_req_valid (1'b0), \
    .p``k``_req_ready (req_ready[k]), \
    .p``k``_req_write (1'b0), \
    .p``k``_req_addr  ('0), \
    .p``k``_req_class ('0), \
    .p``k``_req_tag   ('0), \
    .p``k``_wd_valid  (1'b0), \
    .p``k``_wd_ready  (wd_ready[k]), \
    .p``k``_wd_data   ('0), \
    .p``k``_rsp_valid (rsp_valid[k]), \
    .p``k``_rsp_ready (1'b1), \
    .p``k``_rsp_write (rsp_write[k]), \
    .p``k``_rsp_last  (rsp_last[k]), \
    .p``k``_rsp_tag   (rsp_tag[k]), \
    .p``k``_rsp_data  (rsp_data[k])

module ksch_xcheck_tb;

    localparam real CORE_PERIOD   = 1.111;
    localparam real LANE0_PERIOD  = 1.109;
    localparam real LANE1_PERIOD  = 1.114;
    localparam int  RESET_CYCLES  = 64;
    localparam int  REPORT_LIMIT  = 20;
    localparam logic [7:0] ADDRESS_STATUS = 8'h04;

    // ------------------------------------------------------------------------
    // Clocks and pins
    // ------------------------------------------------------------------------

    logic core_clk = 1'b0;
    logic rx_clk0  = 1'b0;
    logic rx_clk1  = 1'b0;

    // The lane clocks are asynchronous to the core, so their periods differ
    // slightly and their phase drifts through the run.
    initial begin
        forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
    end

    initial begin
        #(0.37);
        forever #(LANE0_PERIOD / 2) rx_clk0 = ~rx_clk0;
    end

    initial begin
        #(0.81);
        forever #(LANE1_PERIOD / 2) rx_clk1 = ~rx_clk1;
    end

    logic               core_rst_n = 1'b1;
    logic               rx0_rst_n  = 1'b1;
    logic               rx1_rst_n  = 1'b1;
    logic               cfg_req    = 1'b0;
    logic               cfg_write  = 1'b0;
    logic [7:0]         cfg_addr   = ADDRESS_STATUS;
    logic [31:0]        cfg_wdata  = '0;

    logic               p0_req_valid = 1'b0;
    logic               p0_req_write = 1'b0;
    logic [33:0]        p0_req_addr  = '0;
    logic [7:0]         p0_req_tag   = '0;
    logic               p0_wd_valid  = 1'b0;
    logic [159:0]       p0_wd_data   = '0;
    logic [1:0]         rx_valid     = '0;
    logic [1:0][159:0]  rx_data      = '0;

    logic [5:0]         req_ready;
    logic [5:0]         wd_ready;
    logic [5:0]         rsp_valid;
    logic [5:0]         rsp_write;
    logic [5:0]         rsp_last;
    logic [5:0][7:0]    rsp_tag;
    logic [5:0][159:0]  rsp_data;
    logic               tx_clk0;
    logic               tx0_valid;
    logic [159:0]       tx0_data;
    logic               tx0_cmd_valid;
    logic [2:0]         tx0_cmd_op;
    logic [3:0]         tx0_cmd_cid;
    logic [2:0]         tx0_cmd_bg;
    logic [1:0]         tx0_cmd_ba;
    logic [17:0]        tx0_cmd_row;
    logic [6:0]         tx0_cmd_col;
    logic               tx_clk1;
    logic               tx1_valid;
    logic [159:0]       tx1_data;
    logic               cfg_ack;
    logic [31:0]        cfg_rdata;
    logic [19:0]        scan_out;

    ksch u_ksch (
        .p0_req_valid  (p0_req_valid),
        .p0_req_ready  (req_ready[0]),
        .p0_req_write  (p0_req_write),
        .p0_req_addr   (p0_req_addr),
        .p0_req_class  (2'd0),
        .p0_req_tag    (p0_req_tag),
        .p0_wd_valid   (p0_wd_valid),
        .p0_wd_ready   (wd_ready[0]),
        .p0_wd_data    (p0_wd_data),
        .p0_rsp_valid  (rsp_valid[0]),
        .p0_rsp_ready  (1'b1),
        .p0_rsp_write  (rsp_write[0]),
        .p0_rsp_last   (rsp_last[0]),
        .p0_rsp_tag    (rsp_tag[0]),
        .p0_rsp_data   (rsp_data[0]),
        `KSCH_CLIENT(1),
        `KSCH_CLIENT(2),
        `KSCH_CLIENT(3),
        `KSCH_CLIENT(4),
        `KSCH_CLIENT(5),
        .rx_clk0       (rx_clk0),
        .rx0_rst_n     (rx0_rst_n),
        .rx0_valid     (rx_valid[0]),
        .rx0_data      (rx_data[0]),
        .rx_clk1       (rx_clk1),
        .rx1_rst_n     (rx1_rst_n),
        .rx1_valid     (rx_valid[1]),
        .rx1_data      (rx_data[1]),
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
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .cfg_req       (cfg_req),
        .cfg_ack       (cfg_ack),
        .cfg_write     (cfg_write),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_rdata     (cfg_rdata),
        .scan_en       (1'b0),
        .scan_in       ('0),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Output checks
    // ------------------------------------------------------------------------

    string phase        = "power_up";
    bit    checking     = 1'b0;
    bit    core_held    = 1'b0;
    int    unknown      = 0;
    int    not_held     = 0;
    int    reported     = 0;
    int    commands     = 0;
    int    phase_cycles = 0;

    // The value is taken whole, because Icarus gives a wrong $isunknown of
    // a packed array element selected by a loop variable.
    task automatic unknown_output(input string name, input logic [159:0] value);
        if ($isunknown(value)) begin
            unknown++;
            if (reported++ < REPORT_LIMIT) begin
                $display("ERROR %0t %s: %s is X or Z", $time, phase, name);
            end
        end
    endtask

    task automatic held_output(input string name, input logic value);
        if (value !== 1'b0) begin
            not_held++;
            if (reported++ < REPORT_LIMIT) begin
                $display("ERROR %0t %s: %s is %b in core reset, not 0", $time, phase, name, value);
            end
        end
    endtask

    // Response tag and data carry no meaning while their valid is low.
    task automatic check_outputs();
        for (int port = 0; port < 6; port++) begin
            unknown_output($sformatf("p%0d_req_ready", port), req_ready[port]);
            unknown_output($sformatf("p%0d_wd_ready", port),  wd_ready[port]);
            unknown_output($sformatf("p%0d_rsp_valid", port), rsp_valid[port]);
            unknown_output($sformatf("p%0d_rsp_write", port), rsp_write[port]);
            unknown_output($sformatf("p%0d_rsp_last", port),  rsp_last[port]);
            if (rsp_valid[port] === 1'b1) begin
                unknown_output($sformatf("p%0d_rsp_tag", port),  rsp_tag[port]);
                unknown_output($sformatf("p%0d_rsp_data", port), rsp_data[port]);
            end
        end
        unknown_output("tx_clk0",       tx_clk0);
        unknown_output("tx_clk1",       tx_clk1);
        unknown_output("tx0_valid",     tx0_valid);
        unknown_output("tx1_valid",     tx1_valid);
        unknown_output("tx0_data",      tx0_data);
        unknown_output("tx1_data",      tx1_data);
        unknown_output("tx0_cmd_valid", tx0_cmd_valid);
        unknown_output("tx0_cmd_op",    tx0_cmd_op);
        unknown_output("tx0_cmd_cid",   tx0_cmd_cid);
        unknown_output("tx0_cmd_bg",    tx0_cmd_bg);
        unknown_output("tx0_cmd_ba",    tx0_cmd_ba);
        unknown_output("tx0_cmd_row",   tx0_cmd_row);
        unknown_output("tx0_cmd_col",   tx0_cmd_col);
        unknown_output("cfg_ack",       cfg_ack);
        unknown_output("cfg_rdata",     cfg_rdata);
        unknown_output("scan_out",      scan_out);

        if (core_held) begin
            for (int port = 0; port < 6; port++) begin
                held_output($sformatf("p%0d_req_ready", port), req_ready[port]);
                held_output($sformatf("p%0d_wd_ready", port),  wd_ready[port]);
                held_output($sformatf("p%0d_rsp_valid", port), rsp_valid[port]);
            end
            held_output("tx0_valid",     tx0_valid);
            held_output("tx1_valid",     tx1_valid);
            held_output("tx0_cmd_valid", tx0_cmd_valid);
            held_output("cfg_ack",       cfg_ack);
            held_output("tx_clk0",       tx_clk0);
            held_output("tx_clk1",       tx_clk1);
        end
    endtask

    // Outputs settle after the rising edge, and the forwarded clocks are
    // high in its first half, so both halves of every cycle are sampled.
    always @(posedge core_clk) begin
        #(CORE_PERIOD / 4);
        if (checking) begin
            check_outputs();
        end
    end

    always @(negedge core_clk) begin
        if (checking) begin
            check_outputs();
            phase_cycles++;
            if (tx0_cmd_valid === 1'b1) begin
                commands++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Reset sequences
    // ------------------------------------------------------------------------

    int failures = 0;

    // Counts of this phase, then a clean start for the next one
    task automatic end_phase(input int minimum_commands);
        bit pass;

        pass = unknown == 0 && not_held == 0 && commands >= minimum_commands;
        if (!pass) begin
            failures++;
        end
        $display("phase %-16s cycles %5d  unknown %4d  not held %4d  commands %3d  %s",
                 phase, phase_cycles, unknown, not_held, commands, pass ? "PASS" : "FAIL");
        unknown      = 0;
        not_held     = 0;
        reported     = 0;
        commands     = 0;
        phase_cycles = 0;
    endtask

    // Resets held low for their minimum length, counted in rising edges of
    // each clock from the fall of the pin. From the second core edge the
    // core outputs must be held low, until the pin rises. At power-up the
    // outputs are unknown until then.
    task automatic apply_resets(input bit core, input bit lane0, input bit lane1);
        if (core) begin
            core_rst_n = 1'b0;
        end
        if (lane0) begin
            rx0_rst_n = 1'b0;
        end
        if (lane1) begin
            rx1_rst_n = 1'b0;
        end
        fork
            if (core) begin
                for (int edge_count = 1; edge_count <= RESET_CYCLES; edge_count++) begin
                    @(posedge core_clk);
                    if (edge_count == 2) begin
                        #(CORE_PERIOD / 8);
                        core_held = 1'b1;
                        checking  = 1'b1;
                    end
                end
            end
            if (lane0) begin
                repeat (RESET_CYCLES) @(posedge rx_clk0);
            end
            if (lane1) begin
                repeat (RESET_CYCLES) @(posedge rx_clk1);
            end
        join
        #(0.1);
        core_rst_n = 1'b1;
        rx0_rst_n  = 1'b1;
        rx1_rst_n  = 1'b1;
        core_held  = 1'b0;
    endtask

    // One four-phase register access
    task automatic register_access(input bit write, input logic [7:0] address,
                                   input logic [31:0] data);
        int wait_cycles;

        cfg_write   = write;
        cfg_addr    = address;
        cfg_wdata   = data;
        cfg_req     = 1'b1;
        wait_cycles = 0;
        while (cfg_ack !== 1'b1 && wait_cycles < 32) begin
            @(posedge core_clk);
            wait_cycles++;
        end
        if (cfg_ack !== 1'b1) begin
            $display("ERROR %0t %s: no cfg_ack within 32 cycles of cfg_req", $time, phase);
            failures++;
        end
        @(posedge core_clk);
        cfg_req     = 1'b0;
        wait_cycles = 0;
        while (cfg_ack !== 1'b0 && wait_cycles < 32) begin
            @(posedge core_clk);
            wait_cycles++;
        end
        if (cfg_ack !== 1'b0) begin
            $display("ERROR %0t %s: cfg_ack still high 32 cycles after cfg_req fell", $time, phase);
            failures++;
        end
    endtask

    // ------------------------------------------------------------------------
    // One write and one read on port 0
    // ------------------------------------------------------------------------

    localparam logic [7:0] ADDRESS_CTRL  = 8'h00;
    localparam logic [7:0] WRITE_TAG     = 8'h5A;
    localparam logic [7:0] READ_TAG      = 8'hA5;
    localparam int         READ_LATENCY  = 24;
    localparam int         TRAFFIC_LIMIT = 4000;

    // Flops without reset show up here if they reach a control output once
    // traffic moves through the ports, the buffer and both lanes.
    task automatic send_requests();
        logic [33:0] address [2];
        logic [7:0]  tag     [2];

        address[0] = 34'h0_0000_0040;
        address[1] = 34'h0_0000_0041;
        tag[0]     = WRITE_TAG;
        tag[1]     = READ_TAG;
        for (int request = 0; request < 2; request++) begin
            p0_req_valid = 1'b1;
            p0_req_write = request == 0;
            p0_req_addr  = address[request];
            p0_req_tag   = tag[request];
            @(posedge core_clk);
            while (req_ready[0] !== 1'b1) begin
                @(posedge core_clk);
            end
            #(CORE_PERIOD / 8);
        end
        p0_req_valid = 1'b0;
    endtask

    task automatic send_write_data();
        for (int beat = 0; beat < 4; beat++) begin
            p0_wd_valid = 1'b1;
            p0_wd_data  = {5{32'hC0DE_0000 | 32'(beat)}};
            @(posedge core_clk);
            while (wd_ready[0] !== 1'b1) begin
                @(posedge core_clk);
            end
            #(CORE_PERIOD / 8);
        end
        p0_wd_valid = 1'b0;
    endtask

    // The write answers in one beat, then the read in four.
    task automatic take_responses();
        int beats;
        int cycles;

        beats  = 0;
        cycles = 0;
        while (beats < 5 && cycles < TRAFFIC_LIMIT) begin
            @(posedge core_clk);
            cycles++;
            if (rsp_valid[0] === 1'b1) begin
                if (beats == 0 && !(rsp_write[0] === 1'b1 && rsp_last[0] === 1'b1
                                    && rsp_tag[0] === WRITE_TAG)) begin
                    $display("ERROR %0t %s: first response is not the write", $time, phase);
                    failures++;
                end
                if (beats > 0 && !(rsp_write[0] === 1'b0 && rsp_last[0] === (beats == 4)
                                   && rsp_tag[0] === READ_TAG)) begin
                    $display("ERROR %0t %s: read response beat %0d is wrong", $time, phase, beats - 1);
                    failures++;
                end
                beats++;
            end
        end
        if (beats < 5) begin
            $display("ERROR %0t %s: %0d of 5 response beats within %0d cycles",
                     $time, phase, beats, TRAFFIC_LIMIT);
            failures++;
        end
    endtask

    task automatic port_traffic();
        fork
            send_requests();
            send_write_data();
            take_responses();
        join
    endtask

    // Each RD returns two words on each lane, READ_LATENCY core cycles later.
    int  reads_issued = 0;
    real read_due [1024];

    always @(posedge core_clk) begin
        if (tx0_cmd_valid === 1'b1 && tx0_cmd_op === 3'd2) begin
            read_due[reads_issued % 1024] = $realtime + READ_LATENCY * CORE_PERIOD;
            reads_issued++;
        end
    end

    for (genvar lane = 0; lane < 2; lane++) begin : g_phy
        int reads_returned = 0;

        initial begin
            forever begin
                @(posedge (lane == 0 ? rx_clk0 : rx_clk1));
                if (reads_returned < reads_issued
                    && $realtime >= read_due[reads_returned % 1024]) begin
                    for (int word = 0; word < 2; word++) begin
                        #(0.2);
                        rx_valid[lane] = 1'b1;
                        rx_data[lane]  = {5{32'hDA7A_0000 | 32'(2 * word + lane)}};
                        @(posedge (lane == 0 ? rx_clk0 : rx_clk1));
                    end
                    #(0.2);
                    rx_valid[lane] = 1'b0;
                    rx_data[lane]  = '0;
                    reads_returned++;
                end
            end
        end
    end

    // The core reset is followed by the quiet period and one PREA per chip
    // ID, and the traffic waits for them.
    localparam int AFTER_TRAFFIC = 100;
    localparam int CHIP_IDS      = 16;

    // In the first cycle after the reset a STATUS read and the port traffic
    // start. A core reset clears ENABLE, so it is set again.
    task automatic after_reset(input bit core);
        fork
            begin
                register_access(1'b0, ADDRESS_STATUS, '0);
                if (core) begin
                    register_access(1'b1, ADDRESS_CTRL, 32'd1);
                end
            end
            port_traffic();
        join
        repeat (AFTER_TRAFFIC) @(posedge core_clk);
    endtask

    initial begin
        string power_up;

        $timeformat(-9, 3, " ns", 0);
        if (!$value$plusargs("power_up=%s", power_up)) begin
            power_up = "all";
        end

        // Power-up from an unknown state: every reset together, or the core
        // reset alone with the lane resets never asserted.
        phase     = {"power_up_", power_up};
        rx0_rst_n = 1'b1;
        rx1_rst_n = 1'b1;
        if (power_up != "all" && power_up != "core") begin
            $display("ERROR unknown +power_up=%s, expected all or core", power_up);
            failures++;
        end
        apply_resets(1'b1, power_up == "all", power_up == "all");
        after_reset(1'b1);
        end_phase(CHIP_IDS);

        if (power_up == "all") begin
            phase = "core_reset";
            #(0.3);
            apply_resets(1'b1, 1'b0, 1'b0);
            after_reset(1'b1);
            end_phase(CHIP_IDS);

            phase = "lane0_reset";
            #(0.2);
            apply_resets(1'b0, 1'b1, 1'b0);
            after_reset(1'b0);
            end_phase(1);

            phase = "lane1_reset";
            #(0.2);
            apply_resets(1'b0, 1'b0, 1'b1);
            after_reset(1'b0);
            end_phase(1);
        end

        $display("RESET XCHECK %s  power-up %s", failures ? "FAIL" : "PASS", power_up);
        $finish;
    end

endmodule

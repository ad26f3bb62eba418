// ============================================================================
// ksch_rdata.sv : read lanes, landing slots, replay and read-out
// ============================================================================

module ksch_rdata (
    input  logic         clock,
    input  logic         reset_n,
    input  logic         core_rst_n,

    // read lane pins
    input  logic         rx_clk0,
    input  logic         rx0_rst_n,
    input  logic         rx0_valid,
    input  logic [159:0] rx0_data,
    input  logic         rx_clk1,
    input  logic         rx1_rst_n,
    input  logic         rx1_valid,
    input  logic [159:0] rx1_data,

    // command stage
    input  logic         command_valid,
    input  logic [2:0]   command_op,
    input  logic [2:0]   command_port,

    // landing slots
    output logic [6:0]   assign_sequence0,
    output logic [6:0]   assign_sequence1,
    output logic [5:0]   read_issue,
    output logic         slot_ok,
    output logic         read_block,
    output logic [6:0]   landed_next0,
    output logic [6:0]   landed_next1,
    output logic [1:0]   lane_in_reset,

    // replay
    output logic         replay_start,
    output logic         replay_lane,
    input  logic         replay_busy,
    input  logic         drop_valid,
    input  logic [5:0]   drop_other_slot,

    // read-out
    input  logic [5:0]   readout_want,
    input  logic [1:0]   readout_beat      [6],
    input  logic [6:0]   readout_sequence0 [6],
    output logic [5:0]   readout_grant,
    input  logic [5:0]   readout_rewind,
    output logic [159:0] read_data0,
    output logic [159:0] read_data1,
    input  logic [5:0]   line_done,
    input  logic [6:0]   line_done_sequence0 [6]
);

    localparam logic [2:0] OP_RD = 3'd2;

    // first requester after the last one served
    // Round-robin choice as a one-hot vector: the lowest requester after the
    // last one served, else the lowest requester. The ports after the last
    // one served are kept as a registered mask, so the choice is two short
    // priority chains and a select.
    function automatic logic [5:0] lowest_one(input logic [5:0] requests);
        logic [5:0] choice;
        logic       seen;
        choice = '0;
        seen   = 1'b0;
        for (int port = 0; port < 6; port++) begin
            choice[port] = requests[port] && !seen;
            seen         = seen || requests[port];
        end
        return choice;
    endfunction

    function automatic logic [5:0] first_after(input logic [5:0] requests, input logic [5:0] after);
        logic [5:0] high;
        high = requests & after;
        return (|high) ? lowest_one(high) : lowest_one(requests);
    endfunction

    // the ports after a one-hot choice
    function automatic logic [5:0] ports_after(input logic [5:0] choice);
        logic [5:0] after;
        logic       seen;
        after = '0;
        seen  = 1'b0;
        for (int port = 0; port < 6; port++) begin
            after[port] = seen;
            seen        = seen || choice[port];
        end
        return after;
    endfunction

    function automatic logic [2:0] port_number(input logic [5:0] choice);
        logic [2:0] number;
        number = '0;
        for (int port = 0; port < 6; port++) begin
            if (choice[port]) begin
                number = number | 3'(port);
            end
        end
        return number;
    endfunction

    // replay states
    typedef enum logic [1:0] {
        REPLAY_IDLE,
        REPLAY_SETTLE,
        REPLAY_WALK,
        REPLAY_RELEASE
    } replay_t;

    function automatic logic [7:0] binary_to_gray(input logic [7:0] binary);
        return binary ^ (binary >> 1);
    endfunction

    function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
        logic [7:0] binary;
        binary[7] = gray[7];
        for (int bit_index = 6; bit_index >= 0; bit_index--) begin
            binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
        end
        return binary;
    endfunction

    // ------------------------------------------------------------------------
    // Lane domains
    // ------------------------------------------------------------------------

    logic         lane_clock       [2];
    logic         lane_reset_pin_n [2];
    logic         lane_valid_pin   [2];
    logic [159:0] lane_data_pin    [2];
    logic         lane_write_enable[2];
    logic [6:0]   lane_write_row   [2];
    logic [159:0] lane_write_data  [2];
    logic [7:0]   lane_gray        [2];

    assign lane_clock[0]       = rx_clk0;
    assign lane_clock[1]       = rx_clk1;
    assign lane_reset_pin_n[0] = rx0_rst_n;
    assign lane_reset_pin_n[1] = rx1_rst_n;
    assign lane_valid_pin[0]   = rx0_valid;
    assign lane_valid_pin[1]   = rx1_valid;
    assign lane_data_pin[0]    = rx0_data;
    assign lane_data_pin[1]    = rx1_data;

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        logic         lane_reset_n;
        logic         core_reset_n;
        logic         capture_valid_q;
        logic [159:0] capture_data_q;
        logic [7:0]   words_q;
        logic [7:0]   gray_q;
        logic [7:0]   words_next;
        logic         running;

        ksch_reset_sync u_lane_reset_sync (
            .clock       (lane_clock[lane]),
            .reset_in_n  (lane_reset_pin_n[lane]),
            .reset_out_n (lane_reset_n)
        );

        ksch_reset_sync u_core_reset_sync (
            .clock       (lane_clock[lane]),
            .reset_in_n  (core_rst_n),
            .reset_out_n (core_reset_n)
        );

        assign running = lane_reset_n && core_reset_n;

        // capture at the pins
        always_ff @(posedge lane_clock[lane]) begin
            if (!running) begin
                capture_valid_q <= 1'b0;
                capture_data_q  <= '0;
            end else begin
                capture_valid_q <= lane_valid_pin[lane];
                capture_data_q  <= lane_data_pin[lane];
            end
        end

        // A lane reset rounds the word count down to a whole line and holds
        // it, so a line with only word 0 counts as not landed.
        always_comb begin
            if (!core_reset_n) begin
                words_next = '0;
            end else if (!lane_reset_n) begin
                words_next = {words_q[7:1], 1'b0};
            end else if (capture_valid_q) begin
                words_next = words_q + 8'd1;
            end else begin
                words_next = words_q;
            end
        end

        always_ff @(posedge lane_clock[lane]) begin
            words_q <= words_next;
            gray_q  <= binary_to_gray(words_next);
        end

        // word n goes to row n modulo 128
        assign lane_write_enable[lane] = capture_valid_q && running;
        assign lane_write_row[lane]    = words_q[6:0];
        assign lane_write_data[lane]   = capture_data_q;
        assign lane_gray[lane]         = gray_q;
    end

    // ------------------------------------------------------------------------
    // Crossing into the core
    // ------------------------------------------------------------------------

    logic [7:0] gray_core [2];
    logic [7:0] words     [2];
    logic [1:0] lane_reset_core_n;

    ksch_sync #(
        .WIDTH (8)
    ) u_gray_sync0 (
        .clock    (clock),
        .reset_n  (reset_n),
        .data_in  (lane_gray[0]),
        .data_out (gray_core[0])
    );

    ksch_sync #(
        .WIDTH (8)
    ) u_gray_sync1 (
        .clock    (clock),
        .reset_n  (reset_n),
        .data_in  (lane_gray[1]),
        .data_out (gray_core[1])
    );

    ksch_sync #(
        .WIDTH       (2),
        .RESET_VALUE (2'b11)
    ) u_lane_reset_sync (
        .clock    (clock),
        .reset_n  (reset_n),
        .data_in  ({rx1_rst_n, rx0_rst_n}),
        .data_out (lane_reset_core_n)
    );

    assign words[0] = gray_to_binary(gray_core[0]);
    assign words[1] = gray_to_binary(gray_core[1]);
    // The buffer frees entries a cycle after the read-out sees a count. The
    // queue registers its landed flags from the next counts given here, and
    // a replay freezes the registered counts.
    logic [6:0] landed_lines0_q;
    logic [6:0] landed_lines1_q;
    logic [6:0] landed_lines0;
    logic [6:0] landed_lines1;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            landed_lines0_q <= '0;
            landed_lines1_q <= '0;
        end else begin
            landed_lines0_q <= words[0][7:1];
            landed_lines1_q <= words[1][7:1];
        end
    end

    assign landed_lines0 = landed_lines0_q;
    assign landed_lines1 = landed_lines1_q;
    assign landed_next0  = words[0][7:1];
    assign landed_next1  = words[1][7:1];
    assign lane_in_reset = ~lane_reset_core_n;

    // ------------------------------------------------------------------------
    // Replay after a lane reset
    // ------------------------------------------------------------------------

    replay_t    replay_state_q [2];
    logic [4:0] settle_q       [2];
    logic [1:0] lane_blocked;
    logic [1:0] replay_request;
    logic       replay_grant_lane;

    // The frozen count crosses within about eight cycles of the core seeing
    // the reset, so the replay waits sixteen before it reads the count.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            for (int lane = 0; lane < 2; lane++) begin
                replay_state_q[lane] <= REPLAY_IDLE;
                settle_q[lane]       <= '0;
            end
        end else begin
            for (int lane = 0; lane < 2; lane++) begin
                case (replay_state_q[lane])
                    REPLAY_IDLE: begin
                        if (lane_in_reset[lane]) begin
                            replay_state_q[lane] <= REPLAY_SETTLE;
                            settle_q[lane]       <= 5'd16;
                        end
                    end
                    REPLAY_SETTLE: begin
                        if (settle_q[lane] != 5'd0) begin
                            settle_q[lane] <= settle_q[lane] - 5'd1;
                        end else if (replay_start && replay_lane == lane[0]) begin
                            replay_state_q[lane] <= REPLAY_WALK;
                        end
                    end
                    REPLAY_WALK: begin
                        if (!replay_busy) begin
                            replay_state_q[lane] <= REPLAY_RELEASE;
                        end
                    end
                    REPLAY_RELEASE: begin
                        if (!lane_in_reset[lane]) begin
                            replay_state_q[lane] <= REPLAY_IDLE;
                        end
                    end
                    default: begin
                        replay_state_q[lane] <= REPLAY_IDLE;
                    end
                endcase
            end
        end
    end

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            replay_request[lane] = replay_state_q[lane] == REPLAY_SETTLE && settle_q[lane] == 5'd0;
            lane_blocked[lane]   = lane_in_reset[lane] || replay_state_q[lane] != REPLAY_IDLE;
        end
    end

    // one walk at a time, lane 0 first
    assign replay_grant_lane = !replay_request[0];
    assign replay_start      = (replay_request[0] || replay_request[1]) && !replay_busy;
    assign replay_lane       = replay_grant_lane;
    assign read_block        = |lane_blocked;

    // ------------------------------------------------------------------------
    // Landing slots
    // ------------------------------------------------------------------------

    logic [6:0]  next0_q;
    logic [6:0]  next1_q;
    logic [63:0] busy0_q;
    logic [63:0] busy1_q;
    logic [63:0] busy0_set;
    logic [63:0] busy1_set;
    logic [63:0] busy0_clear;
    logic [63:0] busy1_clear;
    logic        read_issued;
    logic [6:0]  next0_d;
    logic [6:0]  next1_d;
    logic [63:0] busy0_d;
    logic [63:0] busy1_d;
    logic        slot_next_free_q;
    logic        slot_after_free_q;
    logic [6:0]  seq1_q       [6];
    logic [5:0]  seq1_valid_q;
    logic [6:0]  last_seq1_q  [6];
    logic [6:0]  done_sequence0;
    logic [6:0]  done_sequence1;
    logic        any_done;
    logic [6:0]  replay_frozen;
    logic [6:0]  replay_count;
    logic        replay_lane_q;
    logic [63:0] replay_range;

    assign read_issued      = command_valid && command_op == OP_RD;
    assign assign_sequence0 = next0_q;
    assign assign_sequence1 = next1_q;

    always_comb begin
        read_issue = '0;
        if (read_issued) begin
            read_issue[command_port] = 1'b1;
        end
    end

    // Both next slots free in the next cycle. The issue loop reads this, so
    // it comes from registers that hold it for the next slot and the one
    // after, and the issued read only picks between them.
    assign slot_ok = read_issued ? slot_after_free_q : slot_next_free_q;

    // a line leaves the buffer after its beat 3
    always_comb begin
        any_done       = 1'b0;
        done_sequence0 = '0;
        done_sequence1 = '0;
        for (int port = 0; port < 6; port++) begin
            if (line_done[port]) begin
                any_done       = 1'b1;
                done_sequence0 = done_sequence0 | line_done_sequence0[port];
                done_sequence1 = done_sequence1 | last_seq1_q[port];
            end
        end
    end

    assign replay_frozen = replay_lane ? landed_lines1 : landed_lines0;
    assign replay_count  = (replay_lane ? next1_q : next0_q) - replay_frozen;

    always_comb begin
        busy0_set   = '0;
        busy1_set   = '0;
        busy0_clear = '0;
        busy1_clear = '0;
        if (read_issued) begin
            busy0_set[next0_q[5:0]] = 1'b1;
            busy1_set[next1_q[5:0]] = 1'b1;
        end
        if (any_done) begin
            busy0_clear[done_sequence0[5:0]] = 1'b1;
            busy1_clear[done_sequence1[5:0]] = 1'b1;
        end

        // The walk frees the other lane's copy of each dropped line.
        if (drop_valid) begin
            if (replay_lane_q) begin
                busy0_clear[drop_other_slot] = 1'b1;
            end else begin
                busy1_clear[drop_other_slot] = 1'b1;
            end
        end

        // The reset lane's slots from its frozen count on were never landed.
        if (replay_start) begin
            if (replay_lane) begin
                busy1_clear = busy1_clear | replay_range;
            end else begin
                busy0_clear = busy0_clear | replay_range;
            end
        end
    end

    always_comb begin
        for (int slot = 0; slot < 64; slot++) begin
            logic [5:0] offset;
            offset             = 6'(slot) - replay_frozen[5:0];
            replay_range[slot] = {1'b0, offset} < replay_count;
        end
    end

    always_comb begin
        busy0_d = (busy0_q & ~busy0_clear) | busy0_set;
        busy1_d = (busy1_q & ~busy1_clear) | busy1_set;
        next0_d = next0_q;
        next1_d = next1_q;
        if (replay_start) begin
            if (replay_lane) begin
                next1_d = landed_lines1;
            end else begin
                next0_d = landed_lines0;
            end
        end else if (read_issued) begin
            next0_d = next0_q + 7'd1;
            next1_d = next1_q + 7'd1;
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            next0_q           <= '0;
            next1_q           <= '0;
            busy0_q           <= '0;
            busy1_q           <= '0;
            replay_lane_q     <= 1'b0;
            slot_next_free_q  <= 1'b1;
            slot_after_free_q <= 1'b1;
        end else begin
            busy0_q           <= busy0_d;
            busy1_q           <= busy1_d;
            next0_q           <= next0_d;
            next1_q           <= next1_d;
            slot_next_free_q  <= !busy0_d[next0_d[5:0]] && !busy1_d[next1_d[5:0]];
            slot_after_free_q <= !busy0_d[next0_d[5:0] + 6'd1] && !busy1_d[next1_d[5:0] + 6'd1];
            if (replay_start) begin
                replay_lane_q <= replay_lane;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read-out arbitration
    // ------------------------------------------------------------------------

    logic [6:0]  return_sequence1;
    logic        lane0_read_q;
    logic [2:0]  lane0_port_q;
    logic [6:0]  seq1_now   [6];
    logic [5:0]  seq1_ok;
    logic [5:0]  landed;
    logic [5:0]  line0_landed;
    logic [5:0]  first_beat;
    logic [5:0]  later_beat;
    logic [5:0]  fetch;
    logic [5:0]  lane1_candidate;
    logic [5:0]  lane0_after_q;
    logic [5:0]  lane1_after_q;
    logic [5:0]  lane0_choice;
    logic [5:0]  lane1_choice;
    logic [5:0]  first_choice;
    logic [5:0]  later_choice;
    logic [5:0]  fetch_choice;
    logic        lane0_grant_any;
    logic        lane0_fetch;
    logic [2:0]  lane0_port;
    logic        lane1_grant_any;
    logic [6:0]  lane0_row;
    logic [6:0]  lane1_row;
    logic        freeze;

    // the walk stops every read-out
    assign freeze = replay_busy || replay_start;

    always_comb begin
        for (int port = 0; port < 6; port++) begin
            logic       lane;
            logic [7:0] word_index;
            logic [7:0] distance;
            logic [7:0] distance0;
            logic [6:0] sequence_number;


            seq1_now[port] = (lane0_read_q && lane0_port_q == 3'(port)) ? return_sequence1 : seq1_q[port];
            seq1_ok[port]  = seq1_valid_q[port] || (lane0_read_q && lane0_port_q == 3'(port));

            // While a lane is in reset only whole lines count as landed.
            lane            = readout_beat[port][0];
            sequence_number = lane ? seq1_now[port] : readout_sequence0[port];
            word_index      = {sequence_number, (lane_blocked[lane] ? 1'b1 : readout_beat[port][1])};
            distance        = words[lane] - word_index;
            landed[port]    = distance != 8'd0 && distance <= 8'd128;

            // Beat 3 also waits for the whole line on lane 0, which matters
            // only when a lane-0 reset replayed the line after beat 2 left.
            distance0          = words[0] - {readout_sequence0[port], 1'b1};
            line0_landed[port] = distance0 != 8'd0 && distance0 <= 8'd128;

            first_beat[port] = readout_want[port] && readout_beat[port] == 2'd0 && landed[port];
            later_beat[port] = readout_want[port] && readout_beat[port] == 2'd2 && landed[port];
            fetch[port]      = readout_want[port] && lane && !seq1_ok[port];
            lane1_candidate[port] = readout_want[port] && lane && seq1_ok[port] && landed[port]
                                 && (readout_beat[port] != 2'd3 || line0_landed[port]);
        end
    end

    // Lane 0: a beat 0 goes ahead of a beat 2, which goes ahead of a fetch of
    // the lane-1 slot. Ports take turns within each. The choice of each class
    // is made at once and the class selects among them; the register file
    // addresses are selected by the one-hot choice.
    assign first_choice = first_after(first_beat, lane0_after_q);
    assign later_choice = first_after(later_beat, lane0_after_q);
    assign fetch_choice = first_after(fetch, lane0_after_q);

    always_comb begin
        lane0_grant_any = 1'b0;
        lane0_fetch     = 1'b0;
        lane0_choice    = '0;
        lane1_grant_any = 1'b0;
        lane1_choice    = '0;
        readout_grant   = '0;

        if (|first_beat) begin
            lane0_grant_any = 1'b1;
            lane0_choice    = first_choice;
        end else if (|later_beat) begin
            lane0_grant_any = 1'b1;
            lane0_choice    = later_choice;
        end else if (|fetch) begin
            lane0_grant_any = 1'b1;
            lane0_fetch     = 1'b1;
            lane0_choice    = fetch_choice;
        end
        if (|lane1_candidate) begin
            lane1_grant_any = 1'b1;
            lane1_choice    = first_after(lane1_candidate, lane1_after_q);
        end

        if (freeze) begin
            lane0_grant_any = 1'b0;
            lane1_grant_any = 1'b0;
        end
        if (lane0_grant_any && !lane0_fetch) begin
            readout_grant = readout_grant | lane0_choice;
        end
        if (lane1_grant_any) begin
            readout_grant = readout_grant | lane1_choice;
        end
    end

    assign lane0_port = port_number(lane0_choice);

    always_comb begin
        lane0_row = '0;
        lane1_row = '0;
        for (int port = 0; port < 6; port++) begin
            if (lane0_choice[port]) begin
                lane0_row = lane0_row | {readout_sequence0[port][5:0], !lane0_fetch && readout_beat[port][1]};
            end
            if (lane1_choice[port]) begin
                lane1_row = lane1_row | {seq1_now[port][5:0], readout_beat[port][1]};
            end
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            lane0_read_q <= 1'b0;
            lane0_port_q <= '0;
            lane0_after_q <= '0;
            lane1_after_q <= '0;
            seq1_valid_q <= '0;
            for (int port = 0; port < 6; port++) begin
                seq1_q[port]      <= '0;
                last_seq1_q[port] <= '0;
            end
        end else begin
            lane0_read_q <= lane0_grant_any;
            lane0_port_q <= lane0_port;
            if (lane0_grant_any) begin
                lane0_after_q <= ports_after(lane0_choice);
            end
            if (lane1_grant_any) begin
                lane1_after_q <= ports_after(lane1_choice);
            end

            // Lane-1 slot of the line each port reads, from the return
            // macro at each lane-0 read, and the one its beat 3 was read from.
            for (int port = 0; port < 6; port++) begin
                if (replay_start || readout_rewind[port]) begin
                    seq1_valid_q[port] <= 1'b0;
                end else if (lane0_read_q && lane0_port_q == 3'(port)) begin
                    seq1_valid_q[port] <= 1'b1;
                    seq1_q[port]       <= return_sequence1;
                end
                if (lane1_grant_any && lane1_choice[port] && readout_beat[port][1]) begin
                    last_seq1_q[port] <= seq1_now[port];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read data buffer and return macros
    // ------------------------------------------------------------------------

    ksch_ram_64x64 #(
        .WIDTH (7)
    ) u_return_tag (
        .write_clock   (clock),
        .write_enable  (read_issued),
        .write_address (next0_q[5:0]),
        .write_data    (next1_q),
        .read_clock    (clock),
        .read_enable   (lane0_grant_any),
        .read_address  (lane0_row[6:1]),
        .read_data     (return_sequence1)
    );

    ksch_ram_128x64 #(
        .WIDTH (64)
    ) u_rdb_lane0_0 (
        .write_clock   (rx_clk0),
        .write_enable  (lane_write_enable[0]),
        .write_address (lane_write_row[0]),
        .write_data    (lane_write_data[0][63:0]),
        .read_clock    (clock),
        .read_enable   (lane0_grant_any),
        .read_address  (lane0_row),
        .read_data     (read_data0[63:0])
    );

    ksch_ram_128x64 #(
        .WIDTH (64)
    ) u_rdb_lane0_1 (
        .write_clock   (rx_clk0),
        .write_enable  (lane_write_enable[0]),
        .write_address (lane_write_row[0]),
        .write_data    (lane_write_data[0][127:64]),
        .read_clock    (clock),
        .read_enable   (lane0_grant_any),
        .read_address  (lane0_row),
        .read_data     (read_data0[127:64])
    );

    ksch_ram_128x64 #(
        .WIDTH (32)
    ) u_rdb_lane0_2 (
        .write_clock   (rx_clk0),
        .write_enable  (lane_write_enable[0]),
        .write_address (lane_write_row[0]),
        .write_data    (lane_write_data[0][159:128]),
        .read_clock    (clock),
        .read_enable   (lane0_grant_any),
        .read_address  (lane0_row),
        .read_data     (read_data0[159:128])
    );

    ksch_ram_128x64 #(
        .WIDTH (64)
    ) u_rdb_lane1_0 (
        .write_clock   (rx_clk1),
        .write_enable  (lane_write_enable[1]),
        .write_address (lane_write_row[1]),
        .write_data    (lane_write_data[1][63:0]),
        .read_clock    (clock),
        .read_enable   (lane1_grant_any),
        .read_address  (lane1_row),
        .read_data     (read_data1[63:0])
    );

    ksch_ram_128x64 #(
        .WIDTH (64)
    ) u_rdb_lane1_1 (
        .write_clock   (rx_clk1),
        .write_enable  (lane_write_enable[1]),
        .write_address (lane_write_row[1]),
        .write_data    (lane_write_data[1][127:64]),
        .read_clock    (clock),
        .read_enable   (lane1_grant_any),
        .read_address  (lane1_row),
        .read_data     (read_data1[127:64])
    );

    ksch_ram_128x64 #(
        .WIDTH (32)
    ) u_rdb_lane1_2 (
        .write_clock   (rx_clk1),
        .write_enable  (lane_write_enable[1]),
        .write_address (lane_write_row[1]),
        .write_data    (lane_write_data[1][159:128]),
        .read_clock    (clock),
        .read_enable   (lane1_grant_any),
        .read_address  (lane1_row),
        .read_data     (read_data1[159:128])
    );

endmodule

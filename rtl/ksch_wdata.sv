// ============================================================================
// ksch_wdata.sv : write data buffer, WR schedule, write lanes
// ============================================================================

module ksch_wdata (
    input  logic         clock,
    input  logic         reset_n,
    input  logic         scan_en,

    // settings
    input  logic [5:0]   write_latency,

    // beats from the ports
    input  logic [5:0]   beat_valid,
    input  logic [5:0]   beat_lane,
    input  logic [6:0]   beat_row  [6],
    input  logic [159:0] beat_data [6],
    output logic [5:0]   beat_take,

    // line free list
    input  logic         line_take,
    input  logic [5:0]   line_take_index,
    output logic         line_free_one,
    output logic         line_free_two,
    output logic [5:0]   line_first_free,
    output logic         data_complete_valid,
    output logic [5:0]   data_complete_line,

    // command from the launch stage
    input  logic         launch_valid,
    input  logic [2:0]   launch_op,
    input  logic [3:0]   launch_cid,
    input  logic [2:0]   launch_group,
    input  logic [1:0]   launch_bank,
    input  logic [17:0]  launch_row,
    input  logic [6:0]   launch_column,
    input  logic [5:0]   launch_line,
    input  logic [2:0]   launch_port,
    input  logic [3:0]   launch_position,

    // write responses
    output logic [5:0]   write_done,
    output logic [3:0]   write_done_position,

    // write lane pins
    output logic         tx_clk0,
    output logic         tx0_valid,
    output logic [159:0] tx0_data,
    output logic         tx0_cmd_valid,
    output logic [2:0]   tx0_cmd_op,
    output logic [3:0]   tx0_cmd_cid,
    output logic [2:0]   tx0_cmd_bg,
    output logic [1:0]   tx0_cmd_ba,
    output logic [17:0]  tx0_cmd_row,
    output logic [6:0]   tx0_cmd_col,
    output logic         tx_clk1,
    output logic         tx1_valid,
    output logic [159:0] tx1_data
);

    localparam logic [2:0] OP_WR = 3'd3;

    // first requester after the last one served
    function automatic logic [2:0] first_after(input logic [5:0] requests, input logic [2:0] last);
        logic [2:0] choice;
        logic       found;
        choice = '0;
        found  = 1'b0;
        for (int port = 0; port < 6; port++) begin
            if (!found && requests[port] && 3'(port) > last) begin
                choice = 3'(port);
                found  = 1'b1;
            end
        end
        for (int port = 0; port < 6; port++) begin
            if (!found && requests[port]) begin
                choice = 3'(port);
                found  = 1'b1;
            end
        end
        return choice;
    endfunction

    // ------------------------------------------------------------------------
    // Beat arbitration, one beat per lane group and cycle
    // ------------------------------------------------------------------------

    logic [2:0]   last_port_q  [2];
    logic         stage_valid_q[2];
    logic [6:0]   stage_row_q  [2];
    logic [159:0] stage_data_q [2];
    logic         group_take   [2];
    logic [2:0]   group_port   [2];
    logic [5:0]   group_request[2];

    always_comb begin
        beat_take = '0;
        for (int group = 0; group < 2; group++) begin
            group_request[group] = beat_valid & (group == 0 ? ~beat_lane : beat_lane);
            group_take[group]    = |group_request[group];
            group_port[group]    = first_after(group_request[group], last_port_q[group]);
            if (group_take[group]) begin
                beat_take[group_port[group]] = 1'b1;
            end
        end
    end

    // write staging
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            for (int group = 0; group < 2; group++) begin
                last_port_q[group]   <= 3'd5;
                stage_valid_q[group] <= 1'b0;
                stage_row_q[group]   <= '0;
                stage_data_q[group]  <= '0;
            end
        end else begin
            for (int group = 0; group < 2; group++) begin
                stage_valid_q[group] <= group_take[group];
                if (group_take[group]) begin
                    last_port_q[group]  <= group_port[group];
                    stage_row_q[group]  <= beat_row[group_port[group]];
                    stage_data_q[group] <= beat_data[group_port[group]];
                end
            end
        end
    end

    // beat 3 is the last of its line
    assign data_complete_valid = stage_valid_q[1] && stage_row_q[1][0];
    assign data_complete_line  = stage_row_q[1][6:1];

    // ------------------------------------------------------------------------
    // Line free list
    // ------------------------------------------------------------------------

    logic [63:0] free_q;
    logic [63:0] free_d;
    logic [63:0] released;
    logic [5:0]  first_free_d;
    logic        free_one_q;
    logic        free_two_q;
    logic [5:0]  first_free_q;

    // The queue's acceptance reads these, so they are computed from the next
    // state of the free list and registered.
    always_comb begin
        first_free_d = '0;
        for (int line = 63; line >= 0; line--) begin
            if (free_d[line]) begin
                first_free_d = 6'(line);
            end
        end
    end

    assign line_first_free = first_free_q;
    assign line_free_one   = free_one_q;
    assign line_free_two   = free_two_q;

    // ------------------------------------------------------------------------
    // WR schedule
    // ------------------------------------------------------------------------

    logic        launch_write;
    logic [63:0] delay_q;
    logic [5:0]  tap;
    logic        start;
    logic [12:0] schedule_q [32];
    logic [4:0]  schedule_head_q;
    logic [4:0]  schedule_tail_q;
    logic [12:0] schedule_head;
    logic        second_q;
    logic        out_first_q;
    logic        out_second_q;
    logic [12:0] current_q;
    logic        done_q;
    logic [5:0]  done_line_q;
    logic [2:0]  done_port_q;
    logic [3:0]  done_position_q;
    logic        read_enable;
    logic [6:0]  read_row;

    assign launch_write  = launch_valid && launch_op == OP_WR;
    assign tap           = (write_latency > 6'd2) ? write_latency - 6'd2 : 6'd0;
    assign start         = delay_q[tap];
    assign schedule_head = schedule_q[schedule_head_q];

    // The WR reaches the pins with the launch registers, so the delay line
    // starts there. Both groups read row 2 x line at WL - 2 and row
    // 2 x line + 1 one cycle later, and the words reach the pins at WL and
    // WL + 1.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            delay_q         <= '0;
            schedule_head_q <= '0;
            schedule_tail_q <= '0;
            second_q        <= 1'b0;
            out_first_q     <= 1'b0;
            out_second_q    <= 1'b0;
            current_q       <= '0;
            done_q          <= 1'b0;
            done_line_q     <= '0;
            done_port_q     <= '0;
            done_position_q <= '0;
            for (int position = 0; position < 32; position++) begin
                schedule_q[position] <= '0;
            end
        end else begin
            delay_q <= {delay_q[62:0], launch_write};
            if (launch_write) begin
                schedule_q[schedule_tail_q] <= {launch_line, launch_port, launch_position};
                schedule_tail_q             <= schedule_tail_q + 5'd1;
            end
            if (start) begin
                schedule_head_q <= schedule_head_q + 5'd1;
                current_q       <= schedule_head;
            end
            second_q     <= start;
            out_first_q  <= start;
            out_second_q <= second_q;

            done_q <= out_second_q;
            if (out_second_q) begin
                done_line_q     <= current_q[12:7];
                done_port_q     <= current_q[6:4];
                done_position_q <= current_q[3:0];
            end
        end
    end

    assign read_enable = start || second_q;
    assign read_row    = start ? {schedule_head[12:7], 1'b0} : {current_q[12:7], 1'b1};

    always_comb begin
        write_done = '0;
        if (done_q) begin
            write_done[done_port_q] = 1'b1;
        end
    end

    assign write_done_position = done_position_q;

    always_comb begin
        released = '0;
        if (done_q) begin
            released[done_line_q] = 1'b1;
        end
    end

    assign free_d = (free_q | released) & ~(line_take ? (64'd1 << line_take_index) : 64'd0);

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            free_q       <= '1;
            free_one_q   <= 1'b1;
            free_two_q   <= 1'b1;
            first_free_q <= '0;
        end else begin
            free_q       <= free_d;
            free_one_q   <= |free_d;
            free_two_q   <= |(free_d & (free_d - 64'd1));
            first_free_q <= first_free_d;
        end
    end

    // ------------------------------------------------------------------------
    // Write data buffer macros
    // ------------------------------------------------------------------------

    logic [159:0] read_word [2];

    ksch_ram_128x64 #(
        .WIDTH (64)
    ) u_wdb_lane0_0 (
        .write_clock   (clock),
        .write_enable  (stage_valid_q[0]),
        .write_address (stage_row_q[0]),
        .write_data    (stage_data_q[0][63:0]),
        .read_clock    (clock),
        .read_enable   (read_enable),
        .read_address  (read_row),
        .read_data     (read_word[0][63:0])
    );

    ksch_ram_128x64 #(
        .WIDTH (64)
    ) u_wdb_lane0_1 (
        .write_clock   (clock),
        .write_enable  (stage_valid_q[0]),
        .write_address (stage_row_q[0]),
        .write_data    (stage_data_q[0][127:64]),
        .read_clock    (clock),
        .read_enable   (read_enable),
        .read_address  (read_row),
        .read_data     (read_word[0][127:64])
    );

    ksch_ram_128x64 #(
        .WIDTH (32)
    ) u_wdb_lane0_2 (
        .write_clock   (clock),
        .write_enable  (stage_valid_q[0]),
        .write_address (stage_row_q[0]),
        .write_data    (stage_data_q[0][159:128]),
        .read_clock    (clock),
        .read_enable   (read_enable),
        .read_address  (read_row),
        .read_data     (read_word[0][159:128])
    );

    ksch_ram_128x64 #(
        .WIDTH (64)
    ) u_wdb_lane1_0 (
        .write_clock   (clock),
        .write_enable  (stage_valid_q[1]),
        .write_address (stage_row_q[1]),
        .write_data    (stage_data_q[1][63:0]),
        .read_clock    (clock),
        .read_enable   (read_enable),
        .read_address  (read_row),
        .read_data     (read_word[1][63:0])
    );

    ksch_ram_128x64 #(
        .WIDTH (64)
    ) u_wdb_lane1_1 (
        .write_clock   (clock),
        .write_enable  (stage_valid_q[1]),
        .write_address (stage_row_q[1]),
        .write_data    (stage_data_q[1][127:64]),
        .read_clock    (clock),
        .read_enable   (read_enable),
        .read_address  (read_row),
        .read_data     (read_word[1][127:64])
    );

    ksch_ram_128x64 #(
        .WIDTH (32)
    ) u_wdb_lane1_2 (
        .write_clock   (clock),
        .write_enable  (stage_valid_q[1]),
        .write_address (stage_row_q[1]),
        .write_data    (stage_data_q[1][159:128]),
        .read_clock    (clock),
        .read_enable   (read_enable),
        .read_address  (read_row),
        .read_data     (read_word[1][159:128])
    );

    // ------------------------------------------------------------------------
    // Write lane launch registers and forwarded clocks
    // ------------------------------------------------------------------------

    logic         tx0_valid_q;
    logic [159:0] tx0_data_q;
    logic         tx1_valid_q;
    logic [159:0] tx1_data_q;
    logic         command_valid_q;
    logic [2:0]   command_op_q;
    logic [3:0]   command_cid_q;
    logic [2:0]   command_group_q;
    logic [1:0]   command_bank_q;
    logic [17:0]  command_row_q;
    logic [6:0]   command_column_q;
    logic         word_out;

    assign word_out = out_first_q || out_second_q;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            tx0_valid_q      <= 1'b0;
            tx0_data_q       <= '0;
            tx1_valid_q      <= 1'b0;
            tx1_data_q       <= '0;
            command_valid_q  <= 1'b0;
            command_op_q     <= '0;
            command_cid_q    <= '0;
            command_group_q  <= '0;
            command_bank_q   <= '0;
            command_row_q    <= '0;
            command_column_q <= '0;
        end else begin
            tx0_valid_q      <= word_out;
            tx0_data_q       <= word_out ? read_word[0] : 160'd0;
            tx1_valid_q      <= word_out;
            tx1_data_q       <= word_out ? read_word[1] : 160'd0;
            command_valid_q  <= launch_valid;
            command_op_q     <= launch_valid ? launch_op : 3'd0;
            command_cid_q    <= launch_valid ? launch_cid : 4'd0;
            command_group_q  <= launch_valid ? launch_group : 3'd0;
            command_bank_q   <= launch_valid ? launch_bank : 2'd0;
            command_row_q    <= launch_valid ? launch_row : 18'd0;
            command_column_q <= launch_valid ? launch_column : 7'd0;
        end
    end

    assign tx0_valid     = tx0_valid_q;
    assign tx0_data      = tx0_data_q;
    assign tx1_valid     = tx1_valid_q;
    assign tx1_data      = tx1_data_q;
    assign tx0_cmd_valid = command_valid_q;
    assign tx0_cmd_op    = command_op_q;
    assign tx0_cmd_cid   = command_cid_q;
    assign tx0_cmd_bg    = command_group_q;
    assign tx0_cmd_ba    = command_bank_q;
    assign tx0_cmd_row   = command_row_q;
    assign tx0_cmd_col   = command_column_q;

    // The forwarded clocks leave through clock gates enabled by the last flop
    // of the core reset synchronizer. They stop low in a core reset, after
    // the last edge that launches lane data, and timing sees an edge through
    // them.
    ksch_clock_gate u_tx_clock_gate0 (
        .clock       (clock),
        .enable      (reset_n),
        .scan_enable (scan_en),
        .gated_clock (tx_clk0)
    );

    ksch_clock_gate u_tx_clock_gate1 (
        .clock       (clock),
        .enable      (reset_n),
        .scan_enable (scan_en),
        .gated_clock (tx_clk1)
    );

endmodule
